Flat timing of both levels: first run
=====================================

We timed the cluster flat for the first time: the top's routed netlist with
the partition's routed netlist linked into ``u_engine0`` to ``u_engine3``,
each level's extracted parasitics (the partition's SPEF read once for each
instance, under its path), the top's constraints and propagated clocks. The
top was the one routed for commit 6cb5211, and the partition the one routed
before commit 8f36b3d changed its power grid. ``make flat-timing port-table
check-clock-tree check-vt-share`` ran the four sessions (func and shift, at
SS and FF) and the checks. A session of 213,000 cells took about 10 s.

Results
-------

======  ======  =========  =========  ========  =================  ================
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Across, setup WNS  Across, hold WNS
======  ======  =========  =========  ========  =================  ================
func    SS      43.3       0          17.0      84.3               89.8
func    FF      266.2      0          6.6       472.3              35.4
shift   SS      5614.6     0          17.0      9084.3             89.8
shift   FF      5781.0     0          6.6       9472.3             35.4
======  ======  =========  =========  ========  =================  ================

Figures are in ps. "Across" covers the paths through any partition port. The
partition's memories have a typical view only, with a 10% derate, so paths
through them are estimates. Setup and hold are met in every mode and corner.

Each level alone against the same level in the flat run:

==============================  =============  ================
Figure                          Level alone    Flat
==============================  =============  ================
Partition setup WNS, SS         50.3           50.3 (each copy)
Partition hold WNS, SS / FF     33.2 / 7.4     35.6 / 9.6
Top setup WNS, SS               49.2           43.3
Top hold WNS, SS / FF           17.0 / 6.6     17.0 / 6.6
==============================  =============  ================

The worst setup path of both runs goes from ``llr_first`` into the packer.
Flat, it loses 5.8 ps, because the constraints take the LLR input delay from
the mean clock arrival of all registers, and flat that mean includes the
partitions' registers, which the top alone does not see::

    538.0  538.0   clock network delay (propagated)     (532.2 alone)
    400.0  938.0 v input external delay
          1361.1   data arrival time
    452.8 1452.8   clock network delay (propagated)
           43.3   slack (MET)

The worst path across the boundary (84.3 ps at SS) runs from
``u_engine2/u_output.hout_valid`` to the enable of the data gate in
``u_link_station3``. The worst hold across it (35.4 ps at FF) runs from
``u_link_station2`` into the hand-off registers of u_engine2.

Port budgets
------------

``runs/flat_port_table.rst`` is the table before the rebudget. Setup misses
the 250 ps budget at 1,506 of 4,208 timed ports, at 1,382 of them by more
than 10 ps:

- ``hout_*`` (1,072 ports) and ``hin_*`` (336) of the hops from u_engine0 to
  u_engine1, from u_engine2 to u_engine3 and from u_engine3 to the decision
  path. The hops from the feeder and from u_engine1 to u_engine2 miss at no
  more than three ports on each side. On the missing hops the station
  registers lie far from one partition, and the wire to them is a chain of
  small repair buffers and inverters, while the station's clock arrives well
  before the partition's:

  ::

     703.0 ^ u_engine0/output652/Y (BUFx2_ASAP7_75t_R)
     810.1 ^ max_length6966/Y (BUFx2_ASAP7_75t_R)
     ...  (three more BUFx2 and two INVx1, 28 to 131 ps each)
    1195.0 ^ u_link_station1.out_data[177]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     460.9 1460.9   clock network delay (propagated)

  That is 492 ps of buffered wire against the 90 ps half hop of the budget,
  and the station is clocked 60 ps before the partition's register, against
  20 ps planned.
- ``cfg_*`` to and from u_engine1 and u_engine2 (up to 644 ps outside), which
  come over long wires from their configuration stations.
- ``scan_in`` and ``scan_out`` at every instance (up to 585 ps outside). The
  chains cross the die, and the partition's constraints give scan ports the
  250 ps budget in both modes.

Hold misses its budget of 0 ps at 98 ``hout_*`` ports of u_engine0 and
u_engine1, at 4 of them by more than 10 ps (the worst is ``hout_data[511]``
of u_engine0, 12.6 ps at func SS). Its station register sits beside the
partition (2.8 ps of wire) and is clocked 75 ps after the partition's
register. The hold slack is still large (232.7 ps), because the partition's
own path to the port is long.

Clock tree
----------

=========  =========  ==========  ==============================================
Mode       Corner     Insertion   Skew over 52,989 flops
=========  =========  ==========  ==============================================
func       SS         560.6       48.1
func       FF         368.9       45.9
shift      SS         560.6       119.0, over the 100 ps limit
shift      FF         368.9       82.9
=========  =========  ==========  ==============================================

In shift mode the clock mux feeds the 136 AXI-domain registers from the
divider's early tap, so they are clocked from 442 ps against 513 to 561 ps for
every other flop at SS. The divider's own register (227 ps at SS) counts for
insertion delay but not for skew, since it makes a clock.

SLVT share
----------

The partition's final netlist has 327 SLVT cells of 46,813 (0.7%), the top's
403 of 25,637 (1.6%), against 28%.

Clock-path slew
---------------

No constraint file sets ``set_max_transition``, with or without
``-clock_path``, so the project has no clock-path slew check of its own.

Checks seen to fail
-------------------

- ``flat-timing`` with ``FLAT_LEAST_SLACK=10``, on hold at FF.
- ``port-table`` fails on this database.
- ``check-clock-tree`` fails on this database (skew, shift SS), and with
  ``CLOCK_MAX_INSERTION=500`` on func SS.
- ``check-vt-share`` with ``SLVT_MAX_SHARE=5``, and on a copy of the top's
  netlist in ``build/flat/doctored`` whose RVT cells were renamed to SLVT
  (94.0%).
- A run on the top's netlist of one route and the parasitics of the route
  before it first linked without complaint and showed hold misses of 27 ps.
  The timing script now stops where a loaded net has no parasitics, and
  stopped that run with 25,442 such nets.

Not checked
-----------

- The typical corner. ASAP7 has one set of extraction rules, so the same SPEF
  serves SS and FF.
- The partition's SPEF lists 61 nets more than once, and the timer sums
  their entries. 920 drivers have no parasitics, and none of them has a load.
- A port takes the arrival of its net's driver, so the wire across the
  boundary counts inside the partition for an input and outside it for an
  output. Clock reconvergence credit counts in the part that is derived from
  the slack.
