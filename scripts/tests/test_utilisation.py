"""Attachment of top-level logic cells to units on a small made-up netlist."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import utilisation  # noqa: E402


def cell(kind, **ports):
    return {"type": kind, "connections": {port: [bit] for port, bit in ports.items()}}


def attach(cells):
    units = {name: utilisation.spec_unit(name) for name in cells}
    return utilisation.attach_top_logic(cells, units)


def test_chain_follows_its_unit():
    cells = {
        "g_path[2].u_cleanup.window.count_reg": cell("TRELLIS_FF", Q=10, DI=11),
        "g_path[2].path_cleanup_ok_LUT4_B": cell("LUT4", A=10, Z=12),
        "g_path[2].path_cleanup_ok_LUT4_B_Z_LUT4_Z": cell("LUT4", A=12, Z=11),
    }
    units = attach(cells)
    assert units["g_path[2].path_cleanup_ok_LUT4_B"] == "cleanup 2"
    assert units["g_path[2].path_cleanup_ok_LUT4_B_Z_LUT4_Z"] == "cleanup 2"


def test_glue_between_units_stays():
    cells = {
        "g_path[0].u_fft.out_reg": cell("TRELLIS_FF", Q=20),
        "g_path[0].u_cleanup.in_reg": cell("TRELLIS_FF", DI=21),
        "glue_LUT4_Z": cell("LUT4", A=20, Z=21),
    }
    assert attach(cells)["glue_LUT4_Z"] == utilisation.TOP


def test_copy_flip_flop_stays():
    cells = {
        "g_path[1].cleanup_fields.d_TRELLIS_FF_Q": cell("TRELLIS_FF", Q=30, DI=31),
        "g_path[1].u_cleanup.enable_LUT4_Z": cell("LUT4", A=30, Z=32),
    }
    assert attach(cells)["g_path[1].cleanup_fields.d_TRELLIS_FF_Q"] == utilisation.TOP


def test_wide_net_is_not_followed():
    loads = {f"g_path[0].u_nco.reg{i}": cell("TRELLIS_FF", LSR=40) for i in range(utilisation.FANOUT_LIMIT + 1)}
    cells = {**loads, "reset_LUT4_Z": cell("LUT4", Z=40)}
    assert attach(cells)["reset_LUT4_Z"] == utilisation.TOP
