import importlib.util
from pathlib import Path

import pytest

spec = importlib.util.spec_from_file_location("flat_ir", Path(__file__).parents[1] / "scripts" / "flat_ir.py")
flat_ir = importlib.util.module_from_spec(spec)
spec.loader.exec_module(flat_ir)

SHEETS = {"M8": (0.3,), "M9": (0.4,)}
VIA_OHMS = {"V8": 6.3}
AMPS = 0.01


def two_straps(with_via=True):
    """An M8 strap fed at its west end, and an M9 strap that leaves its east end and carries the load."""
    network = flat_ir.Network(SHEETS, VIA_OHMS, 2000, 500)
    network.add_wire(0, "M8", 0, 0, 100000, 0, 2000)
    network.add_wire(0, "M9", 100000, 0, 100000, 50000, 2000)
    network.crossings_check()
    network.freeze()
    if with_via:
        network.add_via(0, flat_ir.Via("VIA89", "M8", "M9", "V8", 4, (-200, -200, 200, 200)), 100000, 0)
    network.join_collinear()
    network.join_landings()
    load = network.on_wires("M9", 100000, 50000)[0]
    network.draw(load, AMPS)
    network.sources.update(network.on_wires("M8", 0, 0))
    network.build()
    return network, load


def test_drop_at_the_load():
    network, load = two_straps()
    label, drop, stranded, current, branches = flat_ir.solve(network)
    expected = AMPS * (0.3 * 100 / 2 + 6.3 / 4 + 0.4 * 50 / 2)
    assert not stranded.any()
    assert drop[label[load]] == pytest.approx(expected, rel=1e-9)


def test_load_without_a_path_is_reported():
    network, load = two_straps(with_via=False)
    label, drop, stranded, current, branches = flat_ir.solve(network)
    assert stranded[label[load]]
    assert current[stranded].sum() == pytest.approx(AMPS)
