Flat timing of both levels: first run
=====================================

We timed the cluster flat for the first time: the top's routed netlist with
the partition's routed netlist linked into ``u_engine0`` to ``u_engine3``,
each level's extracted parasitics (the partition's SPEF read once for each
instance, under its path), the top's constraints and propagated clocks. The
top was the routed database in ``build/cluster/final`` as it stood at commit
061421b, and the partition the views written from its routed database.
``make flat-timing port-table check-clock-tree check-vt-share`` ran the four
sessions (func and shift, at SS and FF) and the checks. A session of 223,000
cells took about 10 s.

Results
-------

======  ======  =========  =========  ========  ===================  ==================
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Across, setup WNS    Across, hold WNS
======  ======  =========  =========  ========  ===================  ==================
func    SS      -18.3      -53.7      31.9      121.7                94.3
func    FF      235.5      0          5.2       517.8                35.0
shift   SS      5626.2     0          31.9      9121.7               94.3
shift   FF      5781.5     0          7.0       9517.8               35.0
======  ======  =========  =========  ========  ===================  ==================

Figures are in ps. "Across" covers the paths through any partition port. The
partition's memories have a typical view only, with a 10% derate, so paths
through them are estimates.

Each level alone against the same level in the flat run:

==============================  =============  ================
Figure                          Level alone    Flat
==============================  =============  ================
Partition setup WNS, SS         85.4           85.4 (each copy)
Partition hold WNS, SS / FF     31.9 / 9.3     31.9 / 9.5
Top setup WNS, SS               -11.0          -18.3
Top hold WNS, SS / FF           32.2 / 5.2     32.2 / 5.2
==============================  =============  ================

Setup at the LLR input
----------------------

The only setup failures are LLR input paths of the top, from ``llr_first``
into the packer, which fail in the top's own report too::

    513.0  513.0   clock network delay (propagated)
    400.0  913.0 v input external delay
          1404.5   data arrival time
    435.2 1435.2   clock network delay (propagated)
          1386.2   data required time
           -18.3   slack (VIOLATED)

The packer's registers are clocked 78 ps ahead of the reference, and the
path carries four hold buffers (about 150 ps). Flat timing loses 7.3 ps more
than the top alone, because the constraints take the input delay from the
mean clock arrival of all registers, and flat that mean includes the
partitions' registers, which the top alone does not see (513.0 against
505.7 ps).

Port budgets
------------

``runs/flat_port_table.rst`` is the table before the rebudget. Every hold
budget is met (the least margin is 6.0 ps, at ``u_engine2/hin_data[361]``,
func FF). Setup misses the 250 ps budget at 1,605 of 4,208 timed ports, at
1,498 of them by more than 10 ps:

- ``hout_*`` (985 ports) and ``hin_*`` (520) of the hops from u_engine0 to
  u_engine1, from u_engine2 to u_engine3 and from u_engine3 to the decision
  path. The hops from the feeder and from u_engine1 to u_engine2 miss at one
  to three ports on each side. The wire from the port buffer to the station is
  a chain of small repair buffers, and the station's clock arrives well before
  the partition's:

  ::

     690.5 ^ u_engine2/output768/Y (BUFx2_ASAP7_75t_R)
     747.0 ^ load_slew14437/Y (BUFx3_ASAP7_75t_R)
     ...  (eight more BUFx2, 41 to 67 ps each)
    1217.6 ^ u_link_station3.out_data[281]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     440.5 1440.5   clock network delay (propagated)

  That is 527 ps of buffered wire against the 90 ps half hop of the budget,
  and the station is clocked about 75 ps before the partition's registers,
  against 20 ps planned.
- ``cfg_*`` to and from u_engine1 and u_engine2 (up to 640 ps outside), which
  come over long wires from their configuration stations.
- ``scan_in`` and ``scan_out`` at every instance (up to 657 ps outside). The
  chains cross the die, and the partition's constraints give scan ports the
  250 ps budget in both modes.

Clock tree
----------

=========  =========  ==========  ==============================================
Mode       Corner     Insertion   Skew over 52,989 flops
=========  =========  ==========  ==============================================
func       SS         533.8       53.2
func       FF         353.6       54.4
shift      SS         533.8       128.8, over the 100 ps limit
shift      FF         353.6       88.3
=========  =========  ==========  ==============================================

In shift mode the clock mux feeds the AXI-domain registers from the divider's
early tap, so its 136 registers are clocked at 405 ps against 481 to 534 ps
for every other flop. The divider's own register (192 ps at SS) counts for
insertion delay but not for skew, since it makes a clock.

SLVT share
----------

The partition's final netlist has 350 SLVT cells of 48,276 (0.7%), the top's
1,702 of 30,140 (5.6%), against 28%.

Clock-path slew
---------------

No constraint file sets ``set_max_transition``, with or without
``-clock_path``, so the project has no clock-path slew check of its own.

Checks seen to fail
-------------------

- ``flat-timing`` fails on this database (setup at func SS). On the route
  before it, which met setup, ``FLAT_LEAST_SLACK=10`` failed it on hold at FF.
- ``port-table`` fails on this database.
- ``check-clock-tree`` fails on this database (skew, shift SS), and with
  ``CLOCK_MAX_INSERTION=500`` on func SS.
- ``check-vt-share`` failed with ``SLVT_MAX_SHARE=5`` on the top, and on a
  copy of the top's netlist in ``build/flat/doctored`` whose RVT cells were
  renamed to SLVT (91.7%).

Not checked
-----------

- The typical corner. ASAP7 has one set of extraction rules, so the same SPEF
  serves SS and FF.
- The partition's SPEF lists five nets more than once, and the timer sums
  their entries. 666 drivers have no parasitics, and none of them has a load.
- A port takes the arrival of its net's driver, so the wire across the
  boundary counts inside the partition for an input and outside it for an
  output. Clock reconvergence credit counts in the part that is derived from
  the slack.
