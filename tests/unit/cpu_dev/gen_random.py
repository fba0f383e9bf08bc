#!/usr/bin/env python3
# ============================================================================
# gen_random.py   Random RV32IM programs for trace comparison
# ============================================================================
"""Writes an assembly program of random instructions. Most operands come from
a few registers, so results are used at once and every forwarding and hold
case is reached. x28 to x31 are kept as loop count and base addresses."""

import argparse
import random

CORNERS = [0, 1, 2, 3, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0xFFFFFFFE, 0x8000,
           0xFFFF, 0x10000, 0x7FFF, 0xFFFF8000, 0x80000001, 31, 32, 0x55555555]

ALU_REG = ["add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and",
           "mul", "mulh", "mulhsu", "mulhu", "div", "divu", "rem", "remu"]
ALU_IMM = ["addi", "slti", "sltiu", "xori", "ori", "andi"]
SHIFT_IMM = ["slli", "srli", "srai"]
BRANCHES = ["beq", "bne", "blt", "bge", "bltu", "bgeu"]
LOADS = [("lb", 1), ("lh", 2), ("lw", 4), ("lbu", 1), ("lhu", 2)]
STORES = [("sb", 1), ("sh", 2), ("sw", 4)]


def value(rng):
    return rng.choice(CORNERS) if rng.random() < 0.5 else rng.getrandbits(32)


def register(rng):
    return f"x{rng.randint(1, 6) if rng.random() < 0.7 else rng.randint(0, 27)}"


SPAN = 2048


def instruction(rng, labels, in_loop, simple=False):
    kind = rng.random() * (0.83 if simple else 1.0)
    rd, rs1, rs2 = register(rng), register(rng), register(rng)
    if kind < 0.27:
        return [f"{rng.choice(ALU_REG)} {rd}, {rs1}, {rs2}"]
    if kind < 0.30:
        # Divide pairs, sometimes overwriting an operand in between
        first, second = rng.choice([("div", "rem"), ("divu", "remu"), ("rem", "div"),
                                    ("remu", "divu"), ("div", "divu"), ("remu", "rem")])
        middle = [f"addi {rng.choice([rs1, rs2])}, {rd}, 1"] if rng.random() < 0.3 else []
        return [f"{first} {rd}, {rs1}, {rs2}"] + middle + [f"{second} {register(rng)}, {rs1}, {rs2}"]
    if kind < 0.42:
        return [f"{rng.choice(ALU_IMM)} {rd}, {rs1}, {rng.randint(-2048, 2047)}"]
    if kind < 0.48:
        return [f"{rng.choice(SHIFT_IMM)} {rd}, {rs1}, {rng.randint(0, 31)}"]
    if kind < 0.51:
        return [f"lui {rd}, {rng.getrandbits(20)}"]
    if kind < 0.53:
        return [f"auipc {rd}, {rng.getrandbits(20)}"]
    if kind < 0.65:
        name, size = rng.choice(LOADS)
        return [f"{name} {rd}, {rng.randrange(-SPAN, SPAN - size, size)}(x31)"]
    if kind < 0.75:
        name, size = rng.choice(STORES)
        return [f"{name} {rs2}, {rng.randrange(-SPAN, SPAN - size, size)}(x31)"]
    if kind < 0.79:
        name, size = rng.choice(LOADS)
        return [f"{name} {rd}, {rng.randrange(0, 256, size)}(x29)"]
    if kind < 0.83:
        offset = 4 * rng.randint(0, 63)
        if rng.random() < 0.5:
            return [f"lw {rd}, {offset}(x30)"]
        return [f"sw {rs2}, {offset}(x30)"]
    if kind < 0.93:
        label = next(labels)
        body = [line for _ in range(rng.randint(0, 2))
                for line in instruction(rng, labels, in_loop, simple=True)]
        return [f"{rng.choice(BRANCHES)} {rs1}, {rs2}, {label}"] + body + [f"{label}:"]
    if kind < 0.96:
        label = next(labels)
        return [f"jal {rd}, {label}", f"add {rs1}, {rs1}, {rs2}", f"{label}:"]
    if kind < 0.98:
        label = next(labels)
        return [f"la x27, {label}", f"jalr {rd}, 0(x27)", f"xor {rs1}, {rs1}, {rs2}", f"{label}:"]
    if kind < 0.99:
        return ["fence"]
    if in_loop:
        return ["nop"]
    label = next(labels)
    body = [line for _ in range(rng.randint(1, 5))
            for line in instruction(rng, labels, True)]
    return ([f"li x28, {rng.randint(1, 5)}", f"{label}:"] + body +
            ["addi x28, x28, -1", f"bnez x28, {label}"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("seed", type=int)
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=1500)
    parser.add_argument("--span", type=int, default=2048, help="bytes each side of x31")
    args = parser.parse_args()
    global SPAN
    SPAN = args.span
    low, high = 0x10800 - SPAN, 0x10800 + SPAN
    rng = random.Random(args.seed)
    labels = (f"l{index}" for index in range(10**6))

    lines = [".section .text.start", ".globl _start", "_start:",
             "li x31, 0x10800", "la x29, constants", "li x30, 0x80000400"]

    # Fill the data memory the loads reach
    lines += [f"li x1, {low}", f"li x2, {high}", "li x3, 0x9e3779b1",
              "fill: sw x3, 0(x1)", "add x3, x3, x1", "addi x1, x1, 4", "bltu x1, x2, fill"]
    lines += [f"li x{reg}, {value(rng)}" for reg in range(1, 28)]

    emitted = 0
    while emitted < args.count:
        block = instruction(rng, labels, False)
        lines += block
        emitted += len(block)
    # Registers and a data memory checksum to the bus, where the netlist
    # run sees them
    lines += [f"sw x{reg}, {4 * reg}(x30)" for reg in range(1, 28)]
    lines += [f"li x1, {low}", f"li x2, {high}", "li x3, 0",
              "sum: lw x4, 0(x1)", "slli x5, x3, 1", "srli x3, x3, 31", "or x3, x3, x5",
              "xor x3, x3, x4", "addi x1, x1, 4", "bltu x1, x2, sum", "sw x3, 0(x30)"]
    lines += ["ecall", ".section .rodata", ".balign 4", "constants:"]
    lines += [f".word {rng.getrandbits(32)}" for _ in range(64)]

    with open(args.output, "w") as out:
        out.write("\n".join(f"    {line}" if not line.endswith(":") else line
                            for line in lines) + "\n")


if __name__ == "__main__":
    main()
