# ============================================================================
# test_crossings.py   Faults in routed output seen by the crossing check
# ============================================================================

import json
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
CHECK = ROOT / "flow" / "crossings.py"
CLOCKS = ROOT / "constraints" / "clocks.csv"

# A two-bit Gray pointer from rx_sclk to dsp_clk with the free-running
# calibration toggle beside it, a status bit from cpu_clk into a
# synchronizer, and a register copy from cpu_clk to dsp_clk loaded under its
# synchronized request. The request and the snapshot are loaded by one write
# flop. Net 1 is rx_sclk, 2 dsp_clk, 3 cpu_clk.
FLOPS = [
    # cell                            clock  data  enable  output
    ("u_fifo.wr_gray_TRELLIS_FF_Q",       1,   41,  None,     10),
    ("u_fifo.wr_gray_TRELLIS_FF_Q_1",     1,   10,  None,     11),
    ("u_fifo.u_count_sync.meta_FF",       2,   10,  None,     20),
    ("u_fifo.u_count_sync.meta_FF_1",     2,   11,  None,     21),
    ("u_fifo.u_count_sync.stable_FF",     2,   20,  None,     22),
    ("u_fifo.u_count_sync.stable_FF_1",   2,   21,  None,     23),
    ("status_TRELLIS_FF_Q",               3, None,  None,     12),
    ("u_status_sync.meta_FF",             2,   12,  None,     24),
    ("u_status_sync.stable_FF",           2,   24,  None,     25),
    ("u_cfg.write_TRELLIS_FF_Q",          3, None,  None,     15),
    ("u_cfg.request_TRELLIS_FF_Q",        3, None,    15,     13),
    ("u_cfg.snapshot_TRELLIS_FF_Q",       3, None,    15,     14),
    ("u_cfg.u_request_sync.meta_FF",      2,   13,  None,     26),
    ("u_cfg.u_request_sync.stable_FF",    2,   26,  None,     27),
    ("u_cfg.dsp_data_TRELLIS_FF_Q",       2,   14,    42,     28),
    ("u_rx.cal_toggle_TRELLIS_FF_Q",      1,   81,  None,     80),
    ("u_cal.u_toggle_sync.meta_FF",       2,   80,  None,     82),
    ("u_cal.u_toggle_sync.stable_FF",     2,   82,  None,     83),
]
# cell, table, inputs A and B, output, and the mode where it is not LOGIC
LUTS = [
    ("u_fifo.wr_gray_LUT4_Z",  "0101010101010101", (11,),  41),
    ("u_cfg.capture_LUT4_Z",   "1010101010101010", (27,),  42),
    ("u_rx.cal_toggle_LUT4_Z", "0101010101010101", (80,),  81),
]
NETS = {
    "$glbnet$rx_sclk":            [1],
    "$glbnet$dsp_clk":            [2],
    "$glbnet$cpu_clk":            [3],
    "u_fifo.wr_gray":             [10, 11],
    "u_fifo.u_count_sync.meta":   [20, 21],
    "u_fifo.u_count_sync.stable": [22, 23],
    "status":                     [12],
    "u_status_sync.meta":         [24],
    "u_status_sync.stable":       [25],
    "u_cfg.write":                [15],
    "u_cfg.request":              [13],
    "u_cfg.snapshot":             [14],
    "u_cfg.u_request_sync.meta":  [26],
    "u_cfg.request_dsp":          [27],
    "u_cfg.dsp_data":             [28],
    "u_rx.cal_toggle":            [80],
    "u_cal.u_toggle_sync.meta":   [82],
    "u_cal.u_toggle_sync.stable": [83],
}
WIRES = {
    ("u_fifo.u_count_sync.meta_FF", "M"):   450,
    ("u_fifo.u_count_sync.meta_FF_1", "M"): 520,
    ("u_status_sync.meta_FF", "M"):         900,
    ("u_cal.u_toggle_sync.meta_FF", "M"):   300,
}

# nextpnr writes zero for its global clock routes, so every clock of the
# seed gets its own insertion delay in ps to exercise the clock terms of an
# arrival
CLOCK_TREES = {1: ("rx_sclk", 1100), 2: ("dsp_clk", 1400), 3: ("cpu_clk", 1000)}

# The M setup time is not zero, unlike nextpnr's, so that the bound is seen
# to take it
SETUP_HOLD = {"M": "(52:56:60) (196:213:231)", "CE": "(0:0:0) (113:114:116)"}

PHASE = "rx_sclk,dsp_clk,1,32,8"
NO_POINTER = "rx_sclk,dsp_clk,0,32,8"


def write_seed(folder, wires=None, drop_wire=None, extra_sdf=(), flops=None, luts=None, nets=None,
               resets=None, timing_checks=None):
    folder.mkdir()
    wires = {**WIRES, **(wires or {})}
    flops = FLOPS if flops is None else flops
    luts = LUTS if luts is None else luts
    nets = {**NETS, **(nets or {})}
    resets = resets or {}
    timing_checks = timing_checks or {}
    cells = {}
    for name, clock, data, enable, output in flops:
        connections = {"CLK": [clock], "Q": [output]}
        directions = {"CLK": "input", "Q": "output"}
        parameters = {"SRMODE": "ASYNC", "REGSET": "RESET", "SD": "0 ", "CEMUX": "1 "}
        if data is not None:
            connections["M"] = [data]
            directions["M"] = "input"
        if enable is not None:
            connections["CE"] = [enable]
            directions["CE"] = "input"
            parameters["CEMUX"] = "CE"
        if name in resets:
            connections["LSR"] = [resets[name]]
            directions["LSR"] = "input"
        cells[name] = {"type": "TRELLIS_FF", "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}
    for name, table, inputs, output, *mode in luts:
        pins = dict(zip("AB", inputs))
        parameters = {"INITVAL": table, "MODE": mode[0]} if mode else {"INITVAL": table}
        cells[name] = {"type": "TRELLIS_COMB", "parameters": parameters, "attributes": {},
                       "port_directions": {**{pin: "input" for pin in pins}, "F": "output"},
                       "connections": {**{pin: [bit] for pin, bit in pins.items()}, "F": [output]}}
    netnames = {name: {"hide_name": 0, "bits": bits, "attributes": {}} for name, bits in nets.items()}
    (folder / "routed.json").write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": netnames}}}))

    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                drivers[bits[0]] = f"{name}/{port}"
    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', "  (TIMESCALE 1ps)",
             "  (CELL", '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or (name, port) == drop_wire:
                continue
            if port == "CLK":
                clock, insertion = CLOCK_TREES[bits[0]]
                source = f"\\$gbuf\\${clock}/CLKO"
                delay = wires.get((name, port), insertion)
            else:
                source = drivers[bits[0]]
                delay = wires.get((name, port), 300)
            lines.append(f"        (INTERCONNECT {source} {name}/{port} "
                         f"({delay}:{delay}:{delay}) ({delay}:{delay}:{delay}))")
    lines += ["      )", "    )", "  )"]
    for name, cell in cells.items():
        arc = "CLK Q" if cell["type"] == "TRELLIS_FF" else "A F"
        lines += ["  (CELL", f'    (CELLTYPE "{cell["type"]}")', f"    (INSTANCE {name})", "    (DELAY",
                  "      (ABSOLUTE", f"        (IOPATH {arc} (329:362:395) (329:362:395))", "      )", "    )"]
        if cell["type"] == "TRELLIS_FF":
            checks = timing_checks.get(name, [f"(SETUPHOLD ({edge} {pin}) (posedge CLK) {SETUP_HOLD[pin]})"
                                              for pin in SETUP_HOLD if pin in cell["connections"]
                                              for edge in ("posedge", "negedge")])
            if checks:
                lines += ["    (TIMINGCHECK"] + [f"      {check}" for check in checks] + ["    )"]
        lines += ["  )"]
    lines += list(extra_sdf) + [")"]
    (folder / "routed.sdf").write_text("\n".join(lines) + "\n")
    return folder


def replace_flop(name, **changes):
    fields = ("name", "clock", "data", "enable", "output")
    return [tuple(changes.get(field, value) for field, value in zip(fields, flop)) if flop[0] == name else flop
            for flop in FLOPS]


def write_waivers(path, *rows):
    lines = ["prefix,launch,capture,reason"] + [",".join(row) for row in rows]
    path.write_text("\n".join(lines) + "\n")
    return path


def run_check(*arguments, waivers=None, phase=PHASE):
    if waivers is None:
        waivers = write_waivers(pathlib.Path(arguments[0]).parent / "no_waivers.csv")
    options = [] if phase is None else ["--phase-pointers", phase]
    result = subprocess.run([sys.executable, str(CHECK), "--clocks", str(CLOCKS), "--waivers", str(waivers),
                             *options, *map(str, arguments)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_clean_seed_passes(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed"))
    assert status == 0, output
    assert "gray pointer" in output and "synchronizer" in output and "handshake data" in output
    assert "gray pointer 1, handshake data 1, synchronizer 3" in output
    assert "5 crossings, 0 unclassified, 0 failing" in output


def test_gray_skew_fails(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed", wires={("u_fifo.u_count_sync.meta_FF_1", "M"): 9500}))
    assert status == 1
    assert re.search(r"^  u_fifo\.u_count_sync\.meta +gray pointer .*FAIL$", output, re.M), output


def test_lut_count_fails(tmp_path):
    # Bit 0 toggles and bit 1 adds its carry in a LUT, so 01 goes to 10
    luts = [("u_fifo.wr_count_LUT4_Z",   "0101010101010101", (10,),     41),
            ("u_fifo.wr_count_LUT4_Z_1", "0110011001100110", (10, 11), 43)] + LUTS[1:]
    flops = [("u_fifo.wr_gray_TRELLIS_FF_Q",   1, 41, None, 10),
             ("u_fifo.wr_gray_TRELLIS_FF_Q_1", 1, 43, None, 11)] + FLOPS[2:]
    status, output = run_check(write_seed(tmp_path / "seed", flops=flops, luts=luts), phase=NO_POINTER)
    assert status == 1
    assert "gray pointer" not in output
    assert "UNCLASSIFIED rx_sclk to dsp_clk: u_fifo.u_count_sync.meta pin M" in output, output
    assert "binary count through synchronizers, 2 pointer bits change together" in output


def test_flags_together_pass_bit_by_bit(tmp_path):
    # Bit 0 takes a free flag and bit 1 the XOR of bit 0 and another, so
    # both can change at once but the moves fit no count
    flops = [("u_fifo.wr_gray_TRELLIS_FF_Q",   1, 44, None, 10),
             ("u_fifo.wr_gray_TRELLIS_FF_Q_1", 1, 43, None, 11),
             ("u_fifo.flag_a_TRELLIS_FF_Q",    1, None, None, 44),
             ("u_fifo.flag_b_TRELLIS_FF_Q",    1, None, None, 45)] + FLOPS[2:]
    luts = [("u_fifo.wr_flag_LUT4_Z", "0110011001100110", (10, 45), 43)] + LUTS[1:]
    status, output = run_check(write_seed(tmp_path / "seed", flops=flops, luts=luts), phase=NO_POINTER)
    assert status == 0, output
    assert "u_fifo.u_count_sync.meta: 2 pointer bits change together" in output, output
    assert "0 undecided synchronizers" in output


def undecided_seed(folder):
    # Bit 1 is the parity of bit 0 and 21 free flags, one input more than
    # the search takes, and a pair of bits has no smaller search
    flops = [("u_fifo.wr_gray_TRELLIS_FF_Q",   1, 44, None, 10),
             ("u_fifo.wr_gray_TRELLIS_FF_Q_1", 1, 120, None, 11),
             ("u_fifo.flag_a_TRELLIS_FF_Q",    1, None, None, 44)] + FLOPS[2:]
    luts = list(LUTS[1:])
    previous = 10
    for number in range(21):
        flops.append((f"u_fifo.free_TRELLIS_FF_Q_{number}", 1, None, None, 50 + number))
        luts.append((f"u_fifo.parity_LUT4_Z_{number}", "0110011001100110", (previous, 50 + number), 100 + number))
        previous = 100 + number
    return write_seed(folder, flops=flops, luts=luts)


def test_undecided_group_fails(tmp_path):
    status, output = run_check(undecided_seed(tmp_path / "seed"), phase=NO_POINTER)
    assert status == 1
    assert "UNCLASSIFIED rx_sclk to dsp_clk: u_fifo.u_count_sync.meta pin M" in output, output
    assert "synchronizer group undecided, 22 free inputs, more than 20" in output


def test_waived_group_passes(tmp_path):
    seed = undecided_seed(tmp_path / "seed")
    waivers = write_waivers(tmp_path / "waivers.csv", ("u_fifo.u_count_sync", "rx_sclk", "dsp_clk", "flags"))
    status, output = run_check(seed, waivers=waivers, phase=NO_POINTER)
    assert status == 0, output
    assert "WAIVER u_fifo.u_count_sync rx_sclk to dsp_clk: flags" in output
    assert "1 undecided synchronizers, 1 of 1 waivers used" in output


def test_stale_waiver_fails(tmp_path):
    seed = write_seed(tmp_path / "seed")
    waivers = write_waivers(tmp_path / "waivers.csv", ("u_fifo.u_count_sync", "rx_sclk", "dsp_clk", "flags"))
    status, output = run_check(seed, waivers=waivers)
    assert status == 1
    assert "WAIVER u_fifo.u_count_sync rx_sclk to dsp_clk: matches no undecided group  FAIL" in output


def test_waiver_without_reason_fails(tmp_path):
    seed = write_seed(tmp_path / "seed")
    waivers = write_waivers(tmp_path / "waivers.csv", ("u_fifo.u_count_sync", "rx_sclk", "dsp_clk", ""))
    status, output = run_check(seed, waivers=waivers)
    assert status == 1
    assert "waiver needs a prefix, both clocks and a reason" in output


def test_missing_waiver_table_fails(tmp_path):
    seed = write_seed(tmp_path / "seed")
    status, output = run_check(seed, waivers=tmp_path / "absent.csv")
    assert status == 1
    assert "FAIL: waiver table" in output


def test_binary_count_fails(tmp_path):
    # The same count with its carry taken from an adder cell
    luts = [("u_fifo.wr_count_LUT4_Z",   "0101010101010101", (10,),     41),
            ("u_fifo.wr_count_CCU2C",    "0110011001100110", (10, 11), 43, "CCU2")] + LUTS[1:]
    flops = [("u_fifo.wr_gray_TRELLIS_FF_Q",   1, 41, None, 10),
             ("u_fifo.wr_gray_TRELLIS_FF_Q_1", 1, 43, None, 11)] + FLOPS[2:]
    status, output = run_check(write_seed(tmp_path / "seed", flops=flops, luts=luts), phase=NO_POINTER)
    assert status == 1
    assert "UNCLASSIFIED rx_sclk to dsp_clk: u_fifo.u_count_sync.meta pin M" in output, output
    assert "binary count through synchronizers, 2 pointer bits change together" in output


def test_lowered_bound_fails(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed"), "--bound-scale", "0.1")
    assert status == 1
    assert "synchronizer" in output and "FAIL" in output


def test_data_without_enable_fails(tmp_path):
    seed = write_seed(tmp_path / "seed", flops=replace_flop("u_cfg.dsp_data_TRELLIS_FF_Q", enable=None))
    status, output = run_check(seed)
    assert status == 1
    assert "UNCLASSIFIED cpu_clk to dsp_clk: u_cfg.dsp_data pin M from u_cfg.snapshot" in output
    assert "no load enable from a cpu_clk to dsp_clk synchronizer" in output


def test_enable_from_first_stage_fails(tmp_path):
    luts = [LUTS[0], ("u_cfg.capture_LUT4_Z", "1010101010101010", (26,), 42)] + LUTS[2:]
    status, output = run_check(write_seed(tmp_path / "seed", luts=luts))
    assert status == 1
    assert "UNCLASSIFIED cpu_clk to dsp_clk: u_cfg.dsp_data pin M" in output


def test_enable_from_another_request_fails(tmp_path):
    # A second protocol between the same clocks, with its own write flop,
    # whose synchronized request loads the snapshot copy
    flops = FLOPS + [
        ("u_mode.write_TRELLIS_FF_Q",          3, None, None, 16),
        ("u_mode.request_TRELLIS_FF_Q",        3, None,   16, 17),
        ("u_mode.u_request_sync.meta_FF",      2,   17, None, 29),
        ("u_mode.u_request_sync.stable_FF",    2,   29, None, 30),
    ]
    luts = [LUTS[0], ("u_cfg.capture_LUT4_Z", "1010101010101010", (30,), 42)] + LUTS[2:]
    status, output = run_check(write_seed(tmp_path / "seed", flops=flops, luts=luts))
    assert status == 1
    assert "UNCLASSIFIED cpu_clk to dsp_clk: u_cfg.dsp_data pin M from u_cfg.snapshot" in output, output
    assert "u_mode.request_TRELLIS_FF_Q, which shares no load logic with the data" in output


def test_single_stage_fails(tmp_path):
    flops = [flop for flop in FLOPS if flop[0] != "u_status_sync.stable_FF"]
    status, output = run_check(write_seed(tmp_path / "seed", flops=flops))
    assert status == 1
    assert "UNCLASSIFIED cpu_clk to dsp_clk: u_status_sync.meta pin M from status" in output


def test_unparsed_line_fails(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed", extra_sdf=["  (INTERCONNECT a/Q b/M 12)"]))
    assert status == 1
    assert "unparsed line" in output


def test_missing_delay_fails(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed", drop_wire=("u_status_sync.meta_FF", "M")))
    assert status == 1
    assert "no routed delay to u_status_sync.meta_FF/M" in output


def test_missing_sdf_fails(tmp_path):
    seed = write_seed(tmp_path / "seed")
    (seed / "routed.sdf").unlink()
    status, output = run_check(seed)
    assert status == 1
    assert "routed.sdf is missing" in output


# ============================================================================
# Pointer bits against the calibration toggle
# ============================================================================

TOGGLE_SYNC = "u_cal.u_toggle_sync.meta_FF"
BIT_0 = "u_fifo.u_count_sync.meta_FF"
BIT_1 = "u_fifo.u_count_sync.meta_FF_1"
TOGGLE_CELLS = {"u_rx.cal_toggle_TRELLIS_FF_Q", TOGGLE_SYNC, "u_cal.u_toggle_sync.stable_FF",
                "u_rx.cal_toggle_LUT4_Z"}

# With T = 8333.33 ps for dsp_clk at 120 MHz and s = T/32, the seed's M pin
# (t_su 60 ps, t_h 231 ps) gives d_late = T/2 - s - t_su - t_h = 3906.25 - 291
# = 3615.25 ps and d_early = T/4 - s - t_su - t_h = 1822.92 - 291 = 1531.92 ps.
# A negative hold time counts as zero, which adds 231 ps to both.
LATE_LIMIT = 3615.25
EARLY_LIMIT = 1531.92
LATE_LIMIT_NEGATIVE_HOLD = 3846.25
EARLY_LIMIT_NEGATIVE_HOLD = 1762.92

# The toggle and bit 0 share one route length so that bit 1 alone sets the
# early distance
EARLY_BASE = 3000

SECOND_POINTER = {
    "flops": [
        ("u_fifo_1.wr_gray_TRELLIS_FF_Q",      1,   96,  None,    90),
        ("u_fifo_1.wr_gray_TRELLIS_FF_Q_1",    1,   90,  None,    91),
        ("u_fifo_1.u_count_sync.meta_FF",      2,   90,  None,    92),
        ("u_fifo_1.u_count_sync.meta_FF_1",    2,   91,  None,    93),
        ("u_fifo_1.u_count_sync.stable_FF",    2,   92,  None,    94),
        ("u_fifo_1.u_count_sync.stable_FF_1",  2,   93,  None,    95),
    ],
    "luts": [("u_fifo_1.wr_gray_LUT4_Z", "0101010101010101", (91,), 96)],
    "nets": {"u_fifo_1.wr_gray": [90, 91], "u_fifo_1.u_count_sync.meta": [92, 93],
             "u_fifo_1.u_count_sync.stable": [94, 95]},
}

SECOND_TOGGLE = {
    "flops": [
        ("u_rx.copy_toggle_TRELLIS_FF_Q",  1,   87,  None,    86),
        ("u_copy_sync.meta_FF",            2,   86,  None,    88),
        ("u_copy_sync.stable_FF",          2,   88,  None,    89),
    ],
    "luts": [("u_rx.copy_toggle_LUT4_Z", "0101010101010101", (86,), 87)],
    "nets": {"u_rx.copy_toggle": [86], "u_copy_sync.meta": [88], "u_copy_sync.stable": [89]},
}

CPU_TOGGLE = {
    "flops": [
        ("u_regs.beat_TRELLIS_FF_Q",  3,  132,  None,   131),
        ("u_beat_sync.meta_FF",       2,  131,  None,   133),
        ("u_beat_sync.stable_FF",     2,  133,  None,   134),
    ],
    "luts": [("u_regs.beat_LUT4_Z", "0101010101010101", (131,), 132)],
    "nets": {"u_regs.beat": [131], "u_beat_sync.meta": [133], "u_beat_sync.stable": [134]},
}


def seed_with(folder, *parts, **options):
    flops = FLOPS + [flop for part in parts for flop in part["flops"]]
    luts = LUTS + [lut for part in parts for lut in part["luts"]]
    nets = {name: bits for part in parts for name, bits in part["nets"].items()}
    return write_seed(folder, flops=flops, luts=luts, nets=nets, **options)


def setup_hold(pin, setup, hold):
    return [f"(SETUPHOLD ({edge} {pin}) (posedge CLK) {setup} {hold})" for edge in ("posedge", "negedge")]


def pointer_row(output, name):
    rows = [line.split() for line in output.splitlines() if line.startswith(f"    {name} ")]
    assert len(rows) == 1, output
    return rows[0]


def late_wires(distance):
    return {(BIT_1, "M"): WIRES[(TOGGLE_SYNC, "M")] + distance}


def early_wires(distance):
    return {(TOGGLE_SYNC, "M"): EARLY_BASE, (BIT_0, "M"): EARLY_BASE, (BIT_1, "M"): EARLY_BASE - distance}


# Both bits trail the toggle, so the early bound is the nearer one and bit 0,
# which trails it least, is the worst bit
def test_clean_seed_shows_toggle_and_pointer(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed"))
    assert status == 0, output
    assert "against the calibration toggle (half period 4.167 ns, phase step 0.260 ns)" in output
    assert "toggle u_rx.cal_toggle: arrival 0.395 to 0.395 ns from the clock sources" in output
    assert re.search(r"^    pointer +bits +worst bit +later +earlier +setup +hold +late max +early max +margin$",
                     output, re.M), output
    assert pointer_row(output, "u_fifo.u_count_sync.meta") == [
        "u_fifo.u_count_sync.meta", "2", "0", "0.150", "-0.150", "0.060", "0.231", "3.615", "1.532", "1.682"]


def test_late_pointer_bit_fails(tmp_path):
    seed = write_seed(tmp_path / "seed", wires={(BIT_1, "M"): 4500})
    status, output = run_check(seed)
    assert status == 1
    assert f"u_fifo.u_count_sync.meta: bit {BIT_1} 4.200 ns later than the toggle, bound 3.615 ns  FAIL" in output
    row = pointer_row(output, "u_fifo.u_count_sync.meta")
    assert row[2:5] + row[7:9] + row[-1:] == ["1", "4.200", "-4.200", "3.615", "1.532", "FAIL"]
    assert "5 crossings, 0 unclassified, 1 failing" in output


def test_early_pointer_bit_fails(tmp_path):
    wires = {(TOGGLE_SYNC, "M"): 4300, (BIT_1, "M"): 1000}
    status, output = run_check(write_seed(tmp_path / "seed", wires=wires))
    assert status == 1
    assert f"u_fifo.u_count_sync.meta: bit {BIT_0} 3.850 ns earlier than the toggle, bound 1.532 ns  FAIL" in output
    row = pointer_row(output, "u_fifo.u_count_sync.meta")
    assert row[2:5] + row[7:9] + row[-1:] == ["0", "-3.850", "3.850", "3.615", "1.532", "FAIL"]
    assert "5 crossings, 0 unclassified, 1 failing" in output


# A bit 2.5 ns ahead of the toggle is outside d_early but inside d_late
def test_early_bit_inside_late_bound_fails(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed", wires=early_wires(2500)))
    assert status == 1
    assert f"u_fifo.u_count_sync.meta: bit {BIT_1} 2.500 ns earlier than the toggle, bound 1.532 ns  FAIL" in output
    row = pointer_row(output, "u_fifo.u_count_sync.meta")
    assert row[2:5] + row[7:9] + row[-1:] == ["1", "-2.500", "2.500", "3.615", "1.532", "FAIL"]
    assert "5 crossings, 0 unclassified, 1 failing" in output


def test_zero_shift_sets_early_bound_to_late(tmp_path):
    seed = write_seed(tmp_path / "seed", wires=early_wires(2500))
    status, output = run_check(seed)
    assert status == 1, output

    status, output = run_check(seed, phase="rx_sclk,dsp_clk,1,32,0")
    assert status == 0, output
    assert pointer_row(output, "u_fifo.u_count_sync.meta")[7:10] == ["3.615", "3.615", "1.115"]


def test_default_shift_is_one_bit_time(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed", wires=early_wires(2500)), phase=None)
    assert status == 1
    assert f"bit {BIT_1} 2.500 ns earlier than the toggle, bound 1.532 ns  FAIL" in output, output
    assert "1 Gray pointers from rx_sclk to dsp_clk, expected 4  FAIL" in output


@pytest.mark.parametrize("hold, late_limit, early_limit", [
    ("(196:213:231)", LATE_LIMIT, EARLY_LIMIT),
    ("(-60:-45:-30)", LATE_LIMIT_NEGATIVE_HOLD, EARLY_LIMIT_NEGATIVE_HOLD),
], ids=["hold", "negative_hold"])
@pytest.mark.parametrize("offset", [-0.4, 0.4], ids=["inside", "outside"])
@pytest.mark.parametrize("direction", ["later", "earlier"])
def test_bit_at_the_bound(tmp_path, direction, hold, late_limit, early_limit, offset):
    limit = late_limit if direction == "later" else early_limit
    wires = late_wires(limit + offset) if direction == "later" else early_wires(limit + offset)
    seed = write_seed(tmp_path / "seed", wires=wires, timing_checks={BIT_1: setup_hold("M", "(52:56:60)", hold)})
    status, output = run_check(seed)
    row = pointer_row(output, "u_fifo.u_count_sync.meta")
    assert row[2] == "1", output
    assert row[7:9] == [f"{late_limit / 1000:.3f}", f"{early_limit / 1000:.3f}"]
    if offset < 0:
        assert status == 0, output
    else:
        assert status == 1
        assert (f"bit {BIT_1} {(limit + offset) / 1000:.3f} ns {direction} than the toggle, "
                f"bound {limit / 1000:.3f} ns  FAIL") in output


# A 2.3 ns toggle route puts every pointer bit between d_early and d_late
@pytest.mark.parametrize("toggle_route, first, second", [(4300, "3.850", "4.000"), (2300, "1.850", "2.000")],
                         ids=["beyond_late_bound", "inside_late_bound"])
def test_late_toggle_fails_every_pointer(tmp_path, toggle_route, first, second):
    phase = "rx_sclk,dsp_clk,2,32,8"
    status, output = run_check(seed_with(tmp_path / "clean", SECOND_POINTER), phase=phase)
    assert status == 0, output
    assert pointer_row(output, "u_fifo_1.u_count_sync.meta")[-1] != "FAIL"

    seed = seed_with(tmp_path / "seed", SECOND_POINTER, wires={(TOGGLE_SYNC, "M"): toggle_route})
    status, output = run_check(seed, phase=phase)
    assert status == 1
    assert f"u_fifo.u_count_sync.meta: bit {BIT_0} {first} ns earlier than the toggle, bound 1.532 ns  FAIL" in output
    assert (f"u_fifo_1.u_count_sync.meta: bit u_fifo_1.u_count_sync.meta_FF {second} ns earlier than the toggle, "
            f"bound 1.532 ns  FAIL") in output
    assert "6 crossings, 0 unclassified, 2 failing" in output


# The bit trails the toggle 1 ns inside d_late. A clock route 1.4 ns shorter
# to its synchronizer, or 1.4 ns longer to its launch flop or to the toggle
# synchronizer, moves it outside.
@pytest.mark.parametrize("clock_pin, delay", [
    ((BIT_1, "CLK"), 0),
    (("u_fifo.wr_gray_TRELLIS_FF_Q_1", "CLK"), 2500),
    ((TOGGLE_SYNC, "CLK"), 2800),
], ids=["pointer_capture", "pointer_launch", "toggle_capture"])
def test_clock_pin_delay_counts_late(tmp_path, clock_pin, delay):
    wires = late_wires(2615)
    status, output = run_check(write_seed(tmp_path / "clean", wires=wires))
    assert status == 0, output

    status, output = run_check(write_seed(tmp_path / "seed", wires={**wires, clock_pin: delay}))
    assert status == 1
    assert f"bit {BIT_1} 4.015 ns later than the toggle, bound 3.615 ns  FAIL" in output
    assert pointer_row(output, "u_fifo.u_count_sync.meta")[7:9] == ["3.615", "1.532"]


# The bit leads the toggle 0.53 ns inside d_early. A clock route 1 ns longer
# to its synchronizer or to the toggle launch flop, or 1 ns shorter to its
# launch flop or to the toggle synchronizer, moves it outside.
@pytest.mark.parametrize("clock_pin, delay", [
    ((BIT_1, "CLK"), 2400),
    (("u_fifo.wr_gray_TRELLIS_FF_Q_1", "CLK"), 100),
    ((TOGGLE_SYNC, "CLK"), 400),
    (("u_rx.cal_toggle_TRELLIS_FF_Q", "CLK"), 2100),
], ids=["pointer_capture", "pointer_launch", "toggle_capture", "toggle_launch"])
def test_clock_pin_delay_counts_early(tmp_path, clock_pin, delay):
    wires = early_wires(1000)
    status, output = run_check(write_seed(tmp_path / "clean", wires=wires))
    assert status == 0, output

    status, output = run_check(write_seed(tmp_path / "seed", wires={**wires, clock_pin: delay}))
    assert status == 1
    assert f"bit {BIT_1} 2.000 ns earlier than the toggle, bound 1.532 ns  FAIL" in output
    assert pointer_row(output, "u_fifo.u_count_sync.meta")[7:9] == ["3.615", "1.532"]


def test_no_toggle_fails(tmp_path):
    flops = [flop for flop in FLOPS if flop[0] not in TOGGLE_CELLS]
    luts = [lut for lut in LUTS if lut[0] not in TOGGLE_CELLS]
    status, output = run_check(write_seed(tmp_path / "seed", flops=flops, luts=luts))
    assert status == 1
    assert "0 toggle synchronizers from rx_sclk to dsp_clk (none), expected one  FAIL" in output
    assert "4 crossings, 0 unclassified, 1 failing" in output


def test_two_toggles_fail(tmp_path):
    status, output = run_check(seed_with(tmp_path / "seed", SECOND_TOGGLE, CPU_TOGGLE))
    assert status == 1
    assert ("2 toggle synchronizers from rx_sclk to dsp_clk (u_cal.u_toggle_sync.meta, u_copy_sync.meta), "
            "expected one  FAIL") in output


@pytest.mark.parametrize("parts, phase, message", [
    ((), "rx_sclk,dsp_clk,2,32,8", "1 Gray pointers from rx_sclk to dsp_clk, expected 2"),
    ((), None, "1 Gray pointers from rx_sclk to dsp_clk, expected 4"),
    ((SECOND_POINTER,), PHASE, "2 Gray pointers from rx_sclk to dsp_clk, expected 1"),
], ids=["one_of_two", "one_of_default_four", "two_of_one"])
def test_pointer_count_other_than_expected_fails(tmp_path, parts, phase, message):
    status, output = run_check(seed_with(tmp_path / "seed", *parts), phase=phase)
    assert status == 1
    assert f"{message}  FAIL" in output


@pytest.mark.parametrize("checks", [[], setup_hold("DI", "(0:0:0)", "(213:222:232)")], ids=["none", "other_pin"])
def test_missing_setup_hold_fails(tmp_path, checks):
    status, output = run_check(write_seed(tmp_path / "seed", timing_checks={BIT_1: checks}))
    assert status == 1
    assert f"FAIL: {tmp_path / 'seed'}: no setup and hold check for {BIT_1}/M" in output
    assert "Traceback" not in output


# The bit lies 3.7 ns after the toggle, outside d_late but inside the bound
# that a hold time of zero would give
def test_setup_without_hold_fails(tmp_path):
    wires = {(BIT_1, "M"): WIRES[(TOGGLE_SYNC, "M")] + 3700}
    checks = ["(SETUP (posedge M) (posedge CLK) (52:56:60))", "(HOLD (posedge M) (posedge CLK) (196:213:231))"]
    status, output = run_check(write_seed(tmp_path / "both", wires=wires, timing_checks={BIT_1: checks}))
    assert status == 1
    assert pointer_row(output, "u_fifo.u_count_sync.meta")[5:] == [
        "0.060", "0.231", "3.615", "1.532", "-0.085", "FAIL"]

    status, output = run_check(write_seed(tmp_path / "seed", wires=wires, timing_checks={BIT_1: checks[:1]}))
    assert status == 1, output
    assert f"{BIT_1}/M" in output


@pytest.mark.parametrize("cell_name", ["u_rx.cal_toggle_TRELLIS_FF_Q", TOGGLE_SYNC,
                                       "u_fifo.wr_gray_TRELLIS_FF_Q_1", BIT_1])
def test_missing_clock_wire_fails(tmp_path, cell_name):
    status, output = run_check(write_seed(tmp_path / "seed", drop_wire=(cell_name, "CLK")))
    assert status == 1
    assert f"FAIL: {tmp_path / 'seed'}: no routed clock delay to {cell_name}/CLK" in output
    assert "Traceback" not in output


FIELDS = "expected LAUNCH,CAPTURE,GROUPS,STEPS,SHIFT"
WHOLE = "GROUPS, STEPS and SHIFT must be whole numbers"
RANGE = "GROUPS must be 0 or more, STEPS 1 or more and SHIFT 0 or more and less than half of STEPS"


@pytest.mark.parametrize("phase, message", [
    ("rx_sclk,dsp_clk,1",          FIELDS),
    ("rx_sclk,dsp_clk,1,32",       FIELDS),
    ("rx_sclk,dsp_clk,1,32,8,8",   FIELDS),
    ("rx_sclk,dsp_clk,one,32,8",   WHOLE),
    ("rx_sclk,dsp_clk,1,32,eight", WHOLE),
    ("rx_sclk,dsp_clk,1,0,0",      RANGE),
    ("rx_sclk,dsp_clk,1,-32,8",    RANGE),
    ("rx_sclk,dsp_clk,1,32,-1",    RANGE),
    ("rx_sclk,dsp_clk,1,32,16",    RANGE),
    ("rx_sclk,dsp_clk,1,32,24",    RANGE),
], ids=["three_fields", "four_fields", "six_fields", "word", "word_shift", "no_steps", "negative_steps",
        "negative_shift", "half_shift", "large_shift"])
def test_malformed_phase_pointers_fail(tmp_path, phase, message):
    status, output = run_check(write_seed(tmp_path / "seed"), phase=phase)
    assert status == 1
    assert f"FAIL: phase pointers '{phase}': {message}" in output, output
    assert "Crossings of" not in output
    assert "Traceback" not in output


# A shift of 15 of 32 steps leaves an early bound of -t_su - t_h, so every
# bit must trail the toggle by at least 0.291 ns
def test_largest_shift_is_accepted(tmp_path):
    status, output = run_check(write_seed(tmp_path / "seed"), phase="rx_sclk,dsp_clk,1,32,15")
    assert "FAIL: phase pointers" not in output
    assert pointer_row(output, "u_fifo.u_count_sync.meta")[7:9] == ["3.615", "-0.291"]
    assert status == 1
    assert f"bit {BIT_0} -0.150 ns earlier than the toggle, bound -0.291 ns  FAIL" in output


# A toggle that a reset can stop is not free-running
def test_reset_toggle_is_not_free_running(tmp_path):
    reset = {"flops": [("u_rx.rst_TRELLIS_FF_Q", 1, None, None, 84)], "luts": [],
             "nets": {"u_rx.rst": [84]}}
    status, output = run_check(seed_with(tmp_path / "seed", reset,
                                         resets={"u_rx.cal_toggle_TRELLIS_FF_Q": 84}))
    assert status == 1
    assert "0 toggle synchronizers from rx_sclk to dsp_clk (none), expected one  FAIL" in output


# ============================================================================
# Placed and routed case
# ============================================================================

CASE = ROOT / "tests" / "cases" / "crossing_pair.v"
ROUTED_PHASE = "src_clk,dst_clk,1,32,8"


def check_case(folder, phase=ROUTED_PHASE):
    result = subprocess.run([sys.executable, str(CHECK), "--clocks", str(folder / "clocks.csv"),
                             "--waivers", str(folder / "no_waivers.csv"), "--phase-pointers", phase,
                             str(folder)], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def route_case(folder, loose, crossed=0, binary=0, binary_width=8, toggle=1):
    folder.mkdir()
    parameters = (f"chparam -set LOOSE {loose} -set CROSSED {crossed} -set BINARY {binary} "
                  f"-set BINARY_WIDTH {binary_width} -set TOGGLE {toggle} crossing_pair")
    commands = [
        ["yosys", "-q", "-p", f"read_verilog {CASE}; {parameters}; "
                              f"synth_ecp5 -top crossing_pair -json {folder / 'synth.json'}"],
        ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1", "--threads", "1",
         "--json", str(folder / "synth.json"), "--write", str(folder / "routed.json"),
         "--sdf", str(folder / "routed.sdf"), "--log", str(folder / "pnr.log")],
    ]
    for command in commands:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        assert result.returncode == 0, result.stdout + result.stderr
    (folder / "clocks.csv").write_text("clock,frequency_mhz\nsrc_clk,100\ndst_clk,120\n")
    write_waivers(folder / "no_waivers.csv")
    return check_case(folder)


def plant_route(folder, delay, register="gray_meta"):
    """Adds a delay in ps to the first route in the SDF into a flop of the
    register and returns that flop."""
    sdf = folder / "routed.sdf"
    pattern = re.compile(rf"^(\s*\(INTERCONNECT \S+ ({re.escape(register)}_TRELLIS_FF_Q\S*)/(?:M|DI) )(.*)$", re.M)
    match = pattern.search(sdf.read_text())
    assert match, f"no route into {register} in the SDF"
    shifted = re.sub(r"\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + delay:g}", match.group(3))
    sdf.write_text(sdf.read_text().replace(match.group(0), match.group(1) + shifted))
    return match.group(2)


# The case with every crossing held is routed once and shared
@pytest.fixture(scope="module")
def held_case(tmp_path_factory):
    folder = tmp_path_factory.mktemp("routed") / "held"
    status, output = route_case(folder, 0)
    return folder, status, output


def test_routed_handshake_passes(held_case):
    folder, status, output = held_case
    assert status == 0, output
    assert "gray pointer 1, handshake data" in output
    assert " 0 unclassified, 0 failing" in output
    assert "toggle g_toggle.toggle: arrival" in output
    assert pointer_row(output, "gray_meta")[1] == "4"
    assert pointer_row(output, "gray_meta")[5:9] == ["0.000", "0.231", "3.675", "1.592"]


def test_routed_late_pointer_bit_fails(held_case, tmp_path):
    folder = held_case[0]
    shutil.copytree(folder, tmp_path / "copy")
    status, output = check_case(tmp_path / "copy")
    assert status == 0, output

    shutil.copytree(folder, tmp_path / "planted")
    planted = plant_route(tmp_path / "planted", 4500)
    status, output = check_case(tmp_path / "planted")
    assert status == 1
    assert re.search(rf"gray_meta: bit {re.escape(planted)} [\d.]+ ns later than the toggle, bound 3\.675 ns  FAIL",
                     output), output
    assert pointer_row(output, "gray_meta")[7:9] == ["3.675", "1.592"]
    assert re.search(r"^  gray_meta +gray pointer .* [\d.]+$", output, re.M), output
    assert " 0 unclassified, 1 failing" in output


# 2.5 ns more on the toggle route leaves the pointer bits between d_early
# and d_late, so only the early bound fails them
def test_routed_late_toggle_fails(held_case, tmp_path):
    folder = held_case[0]
    shutil.copytree(folder, tmp_path / "planted")
    plant_route(tmp_path / "planted", 2500, register="g_toggle.toggle_meta")
    status, output = check_case(tmp_path / "planted")
    assert status == 1
    assert re.search(r"gray_meta: bit gray_meta_TRELLIS_FF_Q\S* [\d.]+ ns earlier than the toggle, "
                     r"bound 1\.592 ns  FAIL", output), output
    earlier = float(pointer_row(output, "gray_meta")[4])
    assert 1.592 < earlier < 3.675, output
    assert " 0 unclassified, 1 failing" in output

    status, output = check_case(tmp_path / "planted", phase="src_clk,dst_clk,1,32,0")
    assert status == 0, output


def test_routed_without_toggle_fails(tmp_path):
    status, output = route_case(tmp_path / "no_toggle", 0, toggle=0)
    assert status == 1
    assert "0 toggle synchronizers from src_clk to dst_clk (none), expected one  FAIL" in output, output
    assert " 0 unclassified, 1 failing" in output


def test_routed_copy_without_enable_fails(tmp_path):
    status, output = route_case(tmp_path / "loose", 1)
    assert status == 1
    assert "UNCLASSIFIED src_clk to dst_clk" in output and "loose_data" in output
    assert "no load enable from a src_clk to dst_clk synchronizer" in output
    assert "held_data" in output and " 8 unclassified" in output


def test_routed_data_under_another_request_fails(tmp_path):
    status, output = route_case(tmp_path / "crossed", 0, crossed=1)
    assert status == 1
    assert "held_data_TRELLIS_FF_Q pin M from hold" in output, output
    assert "which shares no load logic with the data" in output
    assert "mode_dst" in output and "handshake data" in output


def test_routed_binary_count_fails(tmp_path):
    status, output = route_case(tmp_path / "binary", 0, binary=1)
    assert status == 1
    assert "UNCLASSIFIED src_clk to dst_clk: g_binary.binary_meta" in output, output
    assert "binary count through synchronizers" in output
    assert "gray pointer 1" in output


def test_routed_lut_count_fails(tmp_path):
    status, output = route_case(tmp_path / "lut_count", 0, binary=1, binary_width=4)
    assert status == 1
    assert "UNCLASSIFIED src_clk to dst_clk: g_binary.binary_meta" in output, output
    assert "binary count through synchronizers" in output
    assert "gray pointer 1" in output
