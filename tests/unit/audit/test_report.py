# ============================================================================
# test_report.py   Faults in nextpnr runs seen by the report extractor
# ============================================================================

import csv
import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[3]
REPORT = ROOT / "flow" / "report.py"


def plan():
    with open(ROOT / "constraints" / "clocks.csv", newline="") as handle:
        return list(csv.DictReader(handle))


def run_folder(folder, clocks, status=0, extra_log=(), fmax_scale=2.0):
    folder.mkdir()
    log = []
    for clock in clocks:
        log.append(f"Info: constraining clock net '{clock['clock']}' to "
                   f"{float(clock['frequency_mhz']):.2f} MHz")
    log += [
        "Info:     Total LUT4s:       129/83640     0%",
        "Info:      Total DFFs:       410/83640     0%",
        "Info: \t          TRELLIS_IO:      57/    365    15%",
        "Info: \t              DP16KD:       0/    208     0%",
        "Info: \t          MULT18X18D:       0/    156     0%",
        "Info: \t          TRELLIS_FF:     410/  83640     0%",
        "Info: \t        TRELLIS_COMB:     135/  83640     0%",
        "Info: Routing complete.",
        "Info: Critical path report for clock '$glbnet$dsp_clk' (posedge -> posedge):",
    ]
    log += list(extra_log)
    log.append("Info: Program finished normally.")
    (folder / "pnr.log").write_text("\n".join(log) + "\n")
    (folder / "nextpnr.rc").write_text(f"{status}\n")

    fmax = {}
    paths = []
    for clock in clocks:
        if clock["network"] != "primary":
            continue
        target = float(clock["frequency_mhz"])
        fmax[f"$glbnet${clock['clock']}"] = {"achieved": target * fmax_scale, "constraint": target}
        paths.append({"from": f"posedge $glbnet${clock['clock']}",
                      "to": f"posedge $glbnet${clock['clock']}",
                      "path": [{"delay": 1.0, "type": "clk-to-q",
                                "from": {"cell": "a", "port": "Q"}, "to": {"cell": "b", "port": "D"}}]})
    (folder / "report.json").write_text(json.dumps({"fmax": fmax, "critical_paths": paths,
                                                     "utilization": {}}))
    return folder


def run_report(*folders, committed=None):
    command = [sys.executable, str(REPORT), "--tables", str(ROOT / "constraints")]
    if committed:
        command += ["--committed", committed]
    result = subprocess.run(command + [str(folder) for folder in folders],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def clocks():
    return plan()


def test_clean_run_passes(tmp_path, clocks):
    status, output = run_report(run_folder(tmp_path / "seed1", clocks))
    assert status == 0, output
    assert "PASS" in output


def test_derived_constraint_overridden(tmp_path, clocks):
    warning = ("Warning:     Overriding derived constraint of 12.0 MHz on net dsp_clk "
               "with user-specified constraint of 120.0 MHz.")
    status, output = run_report(run_folder(tmp_path / "seed1", clocks, extra_log=[warning]))
    assert status == 1, output
    assert "Overriding derived constraint" in output


def test_clock_constrained_to_wrong_frequency(tmp_path, clocks):
    for clock in clocks:
        if clock["clock"] == "dsp_clk":
            clock["frequency_mhz"] = "12"
    folder = run_folder(tmp_path / "seed1", clocks)
    status, output = run_report(folder)
    assert status == 1, output
    assert "dsp_clk: constrained to 12 MHz, the plan gives 120 MHz" in output


def test_missing_constraint(tmp_path, clocks):
    status, output = run_report(run_folder(tmp_path / "seed1", [c for c in clocks if c["clock"] != "obs_sclk"]))
    assert status == 1, output
    assert "obs_sclk: no FREQUENCY constraint in the log" in output


def test_timing_failure(tmp_path, clocks):
    status, output = run_report(run_folder(tmp_path / "seed1", clocks, status=1, fmax_scale=0.9))
    assert status == 1, output
    assert "nextpnr exited with status 1" in output
    assert "MHz achieved" in output


def test_hold_not_analysed(tmp_path, clocks):
    folder = run_folder(tmp_path / "seed1", clocks)
    text = (folder / "pnr.log").read_text().replace("Info: Routing complete.\n", "")
    (folder / "pnr.log").write_text(text)
    status, output = run_report(folder)
    assert status == 1, output
    assert "hold not analysed: no end of routing in the log" in output


def test_hold_violation(tmp_path, clocks):
    status, output = run_report(run_folder(tmp_path / "seed1", clocks,
                                           extra_log=["Info: 3 Hold/min time violations (showing 10 worst paths):"]))
    assert status == 1, output
    assert "3 hold violations" in output


def test_unplanned_clock(tmp_path, clocks):
    folder = run_folder(tmp_path / "seed1", clocks)
    report = json.loads((folder / "report.json").read_text())
    report["fmax"]["$glbnet$hold_eclk"] = {"achieved": 500.0, "constraint": 240.0}
    (folder / "report.json").write_text(json.dumps(report))
    status, output = run_report(folder)
    assert status == 1, output
    assert "clock $glbnet$hold_eclk is not in the clock plan" in output


def test_seed_stopped_at_time_limit(tmp_path, clocks):
    folder = run_folder(tmp_path / "seed1", clocks, status=124)
    text = (folder / "pnr.log").read_text().replace("Info: Program finished normally.\n", "")
    (folder / "pnr.log").write_text(text)
    (folder / "report.json").unlink()
    status, output = run_report(folder)
    assert status == 1, output
    assert "nextpnr timed out at the time limit (status 124)" in output


def test_truncated_log(tmp_path, clocks):
    folder = run_folder(tmp_path / "seed1", clocks)
    text = (folder / "pnr.log").read_text().replace("Info: Program finished normally.\n", "")
    (folder / "pnr.log").write_text(text)
    status, output = run_report(folder)
    assert status == 1, output
    assert "the log ends before nextpnr finished" in output


def test_seed_set_needs_committed_seed(tmp_path, clocks):
    folders = [run_folder(tmp_path / "seed1", clocks, status=1, fmax_scale=0.9)]
    folders += [run_folder(tmp_path / f"seed{seed}", clocks) for seed in (2, 3, 4)]
    status, output = run_report(*folders, committed="1")
    assert status == 1, output
    assert "Seed set: FAIL" in output


def test_seed_set_passes_with_one_other_seed(tmp_path, clocks):
    folders = [run_folder(tmp_path / "seed1", clocks)]
    folders += [run_folder(tmp_path / f"seed{seed}", clocks, status=1, fmax_scale=0.9) for seed in (2, 3)]
    folders.append(run_folder(tmp_path / "seed4", clocks))
    status, output = run_report(*folders, committed="1")
    assert status == 0, output
    assert "Seed set: PASS" in output


# ----------------------------------------------------------------------------
# Clocks without register paths
# ----------------------------------------------------------------------------

def routed_netlist(folder, loads):
    cells = {"ref_clk$tr_io": {"type": "TRELLIS_IO", "port_directions": {"O": "output"},
                               "connections": {"O": [10]}}}
    for index, (kind, port) in enumerate(loads):
        cells[f"load{index}"] = {"type": kind, "port_directions": {port: "input"},
                                 "connections": {port: [10]}}
    netlist = {"modules": {"dpd_top": {"attributes": {"top": "1"},
                                       "netnames": {"ref_clk$TRELLIS_IO_IN": {"bits": [10]}},
                                       "cells": cells}}}
    (folder / "routed.json").write_text(json.dumps(netlist))


def without_paths(folder, name):
    report = json.loads((folder / "report.json").read_text())
    del report["fmax"][f"$glbnet${name}"]
    (folder / "report.json").write_text(json.dumps(report))
    return folder


def test_pll_only_clock_accepted(tmp_path, clocks):
    folder = without_paths(run_folder(tmp_path / "seed1", clocks), "ref_clk")
    routed_netlist(folder, [("EHXPLLL", "CLKI"), ("EHXPLLL", "CLKI")])
    status, output = run_report(folder)
    assert status == 0, output
    assert "ref_clk: no register paths, drives only PLL reference inputs" in output


def test_clock_with_registers_and_no_paths(tmp_path, clocks):
    folder = without_paths(run_folder(tmp_path / "seed1", clocks), "ref_clk")
    routed_netlist(folder, [("EHXPLLL", "CLKI"), ("TRELLIS_FF", "CLK")])
    status, output = run_report(folder)
    assert status == 1, output
    assert "ref_clk: no register paths reported, but it drives TRELLIS_FF.CLK" in output


def test_clock_through_global_buffer(tmp_path, clocks):
    folder = without_paths(run_folder(tmp_path / "seed1", clocks), "ref_clk")
    routed_netlist(folder, [])
    netlist = json.loads((folder / "routed.json").read_text())
    netlist["modules"]["dpd_top"]["cells"]["ref_dcca"] = {
        "type": "DCCA", "port_directions": {"CLKI": "input", "CLKO": "output"},
        "connections": {"CLKI": [10], "CLKO": [11]}}
    netlist["modules"]["dpd_top"]["cells"]["watch"] = {
        "type": "TRELLIS_FF", "port_directions": {"CLK": "input"}, "connections": {"CLK": [11]}}
    (folder / "routed.json").write_text(json.dumps(netlist))
    status, output = run_report(folder)
    assert status == 1, output
    assert "but it drives TRELLIS_FF.CLK" in output


def test_clock_without_paths_or_netlist(tmp_path, clocks):
    folder = without_paths(run_folder(tmp_path / "seed1", clocks), "ref_clk")
    status, output = run_report(folder)
    assert status == 1, output
    assert "ref_clk: no register paths reported and no readable routed.json" in output


def test_register_clock_without_paths(tmp_path, clocks):
    folder = without_paths(run_folder(tmp_path / "seed1", clocks), "hold_clk")
    routed_netlist(folder, [("EHXPLLL", "CLKI")])
    status, output = run_report(folder)
    assert status == 1, output
    assert "hold_clk: no register paths reported and no such net in routed.json" in output
