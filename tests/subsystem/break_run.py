#!/usr/bin/env python3
# ============================================================================
# break_run.py   Copy of a subsystem run with one planted fault
# ============================================================================

import argparse
import pathlib
import shutil

FILES = ("status.txt", "trace.txt", "tables.txt")


def change_line(path, key, skip=0):
    """Adds one to the first value of the line after `skip` lines that start with key."""
    lines = path.read_text().split("\n")
    for index, line in enumerate(lines):
        if line.startswith(key + " "):
            if skip:
                skip -= 1
                continue
            fields = line.split()
            position = 3 if key == "write" else 1
            value = int(fields[position], 16 if key == "write" else 10)
            fields[position] = f"{(value + 1) & 0x3FFFF:05x}" if key == "write" else str(value + 1)
            lines[index] = " ".join(fields)
            path.write_text("\n".join(lines))
            return
    raise SystemExit(f"break_run: no line {key} in {path}")


def move_write(path, skip):
    """Sends the table write after `skip` writes to the other bank."""
    lines = path.read_text().split("\n")
    for index, line in enumerate(lines):
        if line.startswith("write "):
            if skip:
                skip -= 1
                continue
            fields = line.split()
            fields[2] = f"{int(fields[2], 16) ^ 0x40:03x}"
            lines[index] = " ".join(fields)
            path.write_text("\n".join(lines))
            return
    raise SystemExit(f"break_run: too few table writes in {path}")


def start_accumulator(path):
    """Adds an ACC_START write right after the host's OBS_SELECT write."""
    lines = path.read_text().split("\n")
    for index, line in enumerate(lines):
        if line.startswith("H "):
            time = int(line.split()[1]) + 1
            lines.insert(index + 1, f"W {time} 0400 00000001")
            path.write_text("\n".join(lines))
            return
    raise SystemExit(f"break_run: no host write in {path}")


def keep_sums(path):
    """Clears the sums-changed flag in the last FLAGS write that has it."""
    lines = path.read_text().split("\n")
    flags = {0x0511 + 12 * element for element in range(4)}
    for index in reversed(range(len(lines))):
        fields = lines[index].split()
        if len(fields) == 4 and fields[0] == "W" and int(fields[2], 16) in flags and int(fields[3], 16) & 0x400:
            fields[3] = f"{int(fields[3], 16) & ~0x400:08x}"
            lines[index] = " ".join(fields)
            path.write_text("\n".join(lines))
            return
    raise SystemExit(f"break_run: no FLAGS write with the sums-changed flag in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--fault", choices=("gram", "table", "bank", "select", "sums"), required=True)
    args = parser.parse_args()
    source, target = pathlib.Path(args.source), pathlib.Path(args.target)
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for name in FILES:
        shutil.copy(source / name, target / name)
    for path in source.glob("snapshot_*.txt"):
        shutil.copy(path, target / path.name)

    # The first 1,024 table writes are the unity tables of the start
    if args.fault == "gram":
        change_line(target / "snapshot_0.txt", "gram", skip=40)
    elif args.fault == "table":
        change_line(target / "tables.txt", "write", skip=1024 + 5)
    elif args.fault == "bank":
        move_write(target / "tables.txt", skip=1024 + 5)
    elif args.fault == "select":
        start_accumulator(target / "trace.txt")
    else:
        keep_sums(target / "trace.txt")


if __name__ == "__main__":
    main()
