#!/usr/bin/env python3
# ============================================================================
# stack_depth.py   Worst-case stack depth from the disassembly
# ============================================================================

import re
import subprocess
import sys

FUNCTION    = re.compile(r"^([0-9a-f]+) <([^>]+)>:$")
INSTRUCTION = re.compile(r"^\s+([0-9a-f]+):\s+[0-9a-f]+\s+(\S+)\s*(.*)$")
TARGET      = re.compile(r"<([^>+]+)>")
ROOT        = "_start"


def parse(listing):
    frames, calls, problems = {}, {}, []
    name = None
    for line in open(listing):
        line = line.rstrip("\n")
        match = FUNCTION.match(line)
        if match:
            name = match.group(2)
            frames[name], calls[name] = 0, set()
            continue
        match = INSTRUCTION.match(line)
        if not match or name is None:
            continue
        mnemonic, operands = match.group(2), match.group(3).split("#")[0].strip()
        comment = match.group(3)
        fields = [field.strip() for field in operands.split(",")]

        # Every downward move of sp counts, so duplicated prologues overcount
        if mnemonic in ("addi", "c.addi") and fields[:2] == ["sp", "sp"] and fields[2].startswith("-"):
            frames[name] += -int(fields[2], 0)
        elif fields and fields[0] == "sp" and mnemonic not in ("addi", "lw", "sw", "mv", "auipc"):
            problems.append(f"{name}: sp changed by '{mnemonic} {operands}'")

        if mnemonic in ("jal", "j", "call", "tail"):
            target = TARGET.search(comment)
            if target and target.group(1) != name:
                calls[name].add(target.group(1))
        elif mnemonic == "jalr":
            if operands not in ("zero,0(ra)", "ra") and "ret" not in mnemonic:
                target = TARGET.search(line)
                if target:
                    calls[name].add(target.group(1))
                else:
                    problems.append(f"{name}: indirect call '{mnemonic} {operands}'")
        elif mnemonic == "ret":
            pass
    return frames, calls, problems


def deepest(name, frames, calls, path, memo, problems):
    if name in path:
        problems.append("recursion: " + " -> ".join(path + [name]))
        return 0, [name]
    if name in memo:
        return memo[name]
    if name not in frames:
        problems.append(f"call to {name}, which is not in the listing")
        return 0, [name]
    best, chain = 0, []
    for callee in sorted(calls[name]):
        depth, below = deepest(callee, frames, calls, path + [name], memo, problems)
        if depth > best:
            best, chain = depth, below
    memo[name] = (frames[name] + best, [name] + chain)
    return memo[name]


def main():
    listing, elf = sys.argv[1], sys.argv[2]
    frames, calls, problems = parse(listing)
    if ROOT not in frames:
        sys.exit(f"stack_depth: FAIL, no {ROOT} in {listing}")
    depth, chain = deepest(ROOT, frames, calls, [], {}, problems)
    symbols = subprocess.run(["riscv64-unknown-elf-nm", elf], capture_output=True, text=True, check=True).stdout
    limits = {parts[2]: int(parts[0], 16) for parts in (line.split() for line in symbols.splitlines())
              if len(parts) == 3}
    reserved = limits["__stack_top"] - limits["__stack_limit"]

    for name in chain:
        print(f"{name:<28} {frames[name]:6d} bytes")
    print(f"worst-case stack depth {depth} bytes, reserved {reserved} bytes")
    if problems:
        for problem in problems:
            print(f"stack_depth: {problem}")
        sys.exit("stack_depth: FAIL, the depth cannot be bounded")
    if depth > reserved:
        sys.exit(f"stack_depth: FAIL, {depth} bytes exceed the reserved {reserved} bytes")
    print("stack_depth: PASS")


if __name__ == "__main__":
    main()
