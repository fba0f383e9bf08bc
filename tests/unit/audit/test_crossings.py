# ============================================================================
# test_crossings.py   Faults in routed output seen by the crossing check
# ============================================================================

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
CHECK = ROOT / "flow" / "crossings.py"
CLOCKS = ROOT / "constraints" / "clocks.csv"

# A two-bit Gray pointer from rx_sclk to dsp_clk and a status bit from
# cpu_clk into a dpd_sync first stage. Net 1 is rx_sclk, 2 dsp_clk, 3 cpu_clk.
FLOPS = [
    # cell                        clock  data  output  src
    ("u_fifo.wr_gray_TRELLIS_FF_Q",     1, None,     10, "rtl/io/dpd_xfifo.v:37.5-47.8"),
    ("u_fifo.wr_gray_TRELLIS_FF_Q_1",   1, None,     11, "rtl/io/dpd_xfifo.v:37.5-47.8"),
    ("u_fifo.u_count_sync.meta_FF",     2,   10,     20, "rtl/common/dpd_sync.v:21.5-24.8"),
    ("u_fifo.u_count_sync.meta_FF_1",   2,   11,     21, "rtl/common/dpd_sync.v:21.5-24.8"),
    ("status_TRELLIS_FF_Q",             3, None,     12, "rtl/regs/dpd_regs.v:200.5-210.8"),
    ("u_status_sync.meta_FF",           2,   12,     22, "rtl/common/dpd_sync.v:21.5-24.8"),
]
NETS = {
    "$glbnet$rx_sclk":          [1],
    "$glbnet$dsp_clk":          [2],
    "$glbnet$cpu_clk":          [3],
    "u_fifo.wr_gray":           [10, 11],
    "u_fifo.u_count_sync.meta": [20, 21],
    "status":                   [12],
    "u_status_sync.meta":       [22],
}
WIRES = {
    "u_fifo.u_count_sync.meta_FF":   450,
    "u_fifo.u_count_sync.meta_FF_1": 520,
    "u_status_sync.meta_FF":         900,
}


def write_seed(folder, wires=None, src=None, extra_sdf=(), drop_wire=None):
    folder.mkdir()
    wires = dict(WIRES, **(wires or {}))
    cells = {}
    for name, clock, data, output, source in FLOPS:
        connections = {"CLK": [clock], "Q": [output]}
        directions = {"CLK": "input", "Q": "output"}
        if data is not None:
            connections["M"] = [data]
            directions["M"] = "input"
        cells[name] = {"type": "TRELLIS_FF", "parameters": {"SRMODE": "ASYNC"},
                       "attributes": {"src": (src or {}).get(name, source)},
                       "port_directions": directions, "connections": connections}
    netnames = {name: {"hide_name": 0, "bits": bits, "attributes": {}} for name, bits in NETS.items()}
    (folder / "routed.json").write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": netnames}}}))

    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', "  (TIMESCALE 1ps)",
             "  (CELL", '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    drivers = {output: name for name, clock, data, output, source in FLOPS}
    for name, clock, data, output, source in FLOPS:
        if data is not None and name != drop_wire:
            delay = wires[name]
            lines.append(f"        (INTERCONNECT {drivers[data]}/Q {name}/M ({delay}:{delay}:{delay}) "
                         f"({delay}:{delay}:{delay}))")
    lines += ["      )", "    )", "  )"]
    for name, clock, data, output, source in FLOPS:
        lines += ["  (CELL", '    (CELLTYPE "TRELLIS_FF")', f"    (INSTANCE {name})", "    (DELAY",
                  "      (ABSOLUTE", "        (IOPATH CLK Q (329:362:395) (329:362:395))", "      )", "    )",
                  "    (TIMINGCHECK", "      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))",
                  "    )", "  )"]
    lines += list(extra_sdf) + [")"]
    (folder / "routed.sdf").write_text("\n".join(lines) + "\n")
    return folder


def run_check(*arguments):
    result = subprocess.run([sys.executable, str(CHECK), "--clocks", str(CLOCKS), *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_clean_seed_passes(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed"))
    assert status == 0, output
    assert "gray pointer" in output and "synchronizer" in output
    assert "2 crossings, 0 unclassified, 0 failing" in output


def test_gray_skew_fails(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed", wires={"u_fifo.u_count_sync.meta_FF_1": 9500}))
    assert status == 1
    assert "gray pointer" in output and "FAIL" in output


def test_lowered_bound_fails(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed"), "--bound-scale", "0.1")
    assert status == 1
    assert "synchronizer" in output and "FAIL" in output


def test_unclassified_crossing_fails(tmp_path):
    seed = write_seed(tmp_path / "seed", src={"u_status_sync.meta_FF": "rtl/regs/dpd_regs.v:300.5-301.8"})
    status, output = run_check(seed)
    assert status == 1
    assert "UNCLASSIFIED cpu_clk to dsp_clk" in output


def test_unparsed_line_fails(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed", extra_sdf=["  (INTERCONNECT a/Q b/M 12)"]))
    assert status == 1
    assert "unparsed line" in output


def test_missing_delay_fails(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed", drop_wire="u_status_sync.meta_FF"))
    assert status == 1
    assert "no routed delay to u_status_sync.meta_FF/M" in output


def test_missing_sdf_fails(tmp_path):
    seed = write_seed(tmp_path / "seed")
    (seed / "routed.sdf").unlink()
    status, output = run_check(seed)
    assert status == 1
    assert "routed.sdf is missing" in output
