#!/usr/bin/env python3
# ============================================================================
# rv32im_ref.py   RV32IM reference, test programs and expected results
# ============================================================================

import argparse
import json
import pathlib
import random
import subprocess
import sys
import tempfile

MASK      = 0xFFFFFFFF
DATA_BASE = 0x00010000
BUS_BASE  = 0x80000000
COPY_WORD = 0x4000
BUS_WRITE = 0x0100

CAUSE_ECALL, CAUSE_EBREAK, CAUSE_ILLEGAL, CAUSE_ACCESS, CAUSE_TARGET = 1, 2, 3, 4, 5


# ============================================================================
# Semantics
# ============================================================================

def signed(v):
    v &= MASK
    return v - (1 << 32) if v & 0x80000000 else v


def sext(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def divide(a, b):
    # Quotient rounded toward zero
    q = abs(a) // abs(b)
    return q if (a < 0) == (b < 0) else -q


def alu(op, a, b):
    """Result of a register-register or register-immediate operation, with
    a and b as 32-bit patterns (the immediate already sign-extended)."""
    a &= MASK
    b &= MASK
    sa, sb = signed(a), signed(b)
    shamt = b & 31
    if op in ("add", "addi"):
        r = a + b
    elif op == "sub":
        r = a - b
    elif op in ("sll", "slli"):
        r = a << shamt
    elif op in ("slt", "slti"):
        r = int(sa < sb)
    elif op in ("sltu", "sltiu"):
        r = int(a < b)
    elif op in ("xor", "xori"):
        r = a ^ b
    elif op in ("srl", "srli"):
        r = a >> shamt
    elif op in ("sra", "srai"):
        r = sa >> shamt
    elif op in ("or", "ori"):
        r = a | b
    elif op in ("and", "andi"):
        r = a & b
    elif op == "mul":
        r = a * b
    elif op == "mulh":
        r = (sa * sb) >> 32
    elif op == "mulhsu":
        r = (sa * b) >> 32
    elif op == "mulhu":
        r = (a * b) >> 32
    elif op == "div":
        r = -1 if sb == 0 else sa if (sa == -(1 << 31) and sb == -1) else divide(sa, sb)
    elif op == "divu":
        r = MASK if b == 0 else a // b
    elif op == "rem":
        r = sa if sb == 0 else 0 if (sa == -(1 << 31) and sb == -1) else sa - sb * divide(sa, sb)
    elif op == "remu":
        r = a if b == 0 else a % b
    else:
        raise ValueError(f"unknown operation {op}")
    return r & MASK


def taken(op, a, b):
    a &= MASK
    b &= MASK
    return {"beq": a == b, "bne": a != b, "blt": signed(a) < signed(b), "bge": signed(a) >= signed(b),
            "bltu": a < b, "bgeu": a >= b}[op]


def load(op, memory, address):
    size = {"lb": 1, "lbu": 1, "lh": 2, "lhu": 2, "lw": 4}[op]
    value = int.from_bytes(bytes(memory[address + k] for k in range(size)), "little")
    return sext(value, 8 * size) & MASK if op in ("lb", "lh") else value


def store(op, memory, address, value):
    size = {"sb": 1, "sh": 2, "sw": 4}[op]
    for k in range(size):
        memory[address + k] = (value >> (8 * k)) & 0xFF


def bus_word(word_address):
    """Read data of the bench's bus responder"""
    return (((word_address & 0xFFFF) << 16) | (~word_address & 0xFFFF)) & MASK


def encode_jal(rd, offset):
    imm = offset & 0x1FFFFF
    return (((imm >> 20) & 1) << 31 | ((imm >> 1) & 0x3FF) << 21 | ((imm >> 11) & 1) << 20 |
            ((imm >> 12) & 0xFF) << 12 | rd << 7 | 0x6F)


def encode_branch(funct3, rs1, rs2, offset):
    imm = offset & 0x1FFF
    return (((imm >> 12) & 1) << 31 | ((imm >> 5) & 0x3F) << 25 | rs2 << 20 | rs1 << 15 |
            funct3 << 12 | ((imm >> 1) & 0xF) << 8 | ((imm >> 11) & 1) << 7 | 0x63)


# ============================================================================
# Main test program
# ============================================================================

R_OPS = ["add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and",
         "mul", "mulh", "mulhsu", "mulhu", "div", "divu", "rem", "remu"]
I_OPS = ["addi", "slti", "sltiu", "xori", "ori", "andi"]
SHIFT_OPS = ["slli", "srli", "srai"]
BRANCHES = ["beq", "bne", "blt", "bge", "bltu", "bgeu"]
CORNERS = [0, 1, 2, MASK, 0x80000000, 0x7FFFFFFF, 0x80000001, 0xFFFFFFFE, 31, 32, 33]
SHIFT_CORNERS = [0, 1, 31, 32, 33, 63]
IMM_CORNERS = [0, 1, -1, 2047, -2048, 0x555, -0x556]
POOL = ["a0", "a1", "a2", "a3", "a4", "a5", "a6", "a7", "t0", "t1", "t2", "t3", "t4", "t5", "t6",
        "s1", "s2", "s3", "s4", "s5", "s6", "s7", "s8", "s9", "s10", "s11", "ra", "gp", "tp"]


class Program:

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.expect = []
        self.labels = 0
        self.memory = {}
        self.bus_writes = []

    def label(self, stem):
        self.labels += 1
        return f"{stem}_{self.labels}"

    def emit(self, *lines):
        self.lines += [f"    {line}" if not line.endswith(":") else line for line in lines]

    def record(self, register, expected, note):
        self.emit(f"sw {register}, 0(s0)", "addi s0, s0, 4")
        self.expect.append({"value": expected, "note": note})

    def operand(self):
        if self.rng.random() < 0.4:
            return self.rng.choice(CORNERS)
        return self.rng.getrandbits(32)

    def registers(self, count):
        chosen = [self.rng.choice(POOL) for _ in range(count)]
        return chosen

    # ------------------------------------------------------------------------
    # Register-register and register-immediate operations
    # ------------------------------------------------------------------------

    def r_type(self, op, a, b):
        rd, rs1, rs2 = self.registers(3)
        if rs1 == rs2:
            b = a
        self.emit(f"li {rs1}, {a & MASK:#x}", f"li {rs2}, {b & MASK:#x}", f"{op} {rd}, {rs1}, {rs2}")
        self.record(rd, alu(op, a, b), f"{op} {a & MASK:#x}, {b & MASK:#x} ({rd}, {rs1}, {rs2})")

    def i_type(self, op, a, imm):
        rd, rs1 = self.registers(2)
        self.emit(f"li {rs1}, {a & MASK:#x}", f"{op} {rd}, {rs1}, {imm}")
        self.record(rd, alu(op, a, imm), f"{op} {a & MASK:#x}, {imm}")

    def arithmetic(self):
        fixed = {
            "div":  [(7, 0), (MASK, 0), (0x80000000, MASK), (0x80000000, 1), (-7, 2), (7, -2)],
            "divu": [(7, 0), (0, 0), (MASK, 1), (MASK, 2)],
            "rem":  [(7, 0), (-7, 0), (0x80000000, MASK), (-7, 2), (7, -2)],
            "remu": [(7, 0), (MASK, 0), (MASK, 7)],
            "mulh": [(MASK, MASK), (0x80000000, 0x80000000), (0x7FFFFFFF, 0x80000000)],
            "mulhsu": [(MASK, MASK), (0x80000000, MASK), (1, MASK)],
            "mulhu": [(MASK, MASK), (0x80000000, 2)],
            "mul": [(MASK, MASK), (0x10000, 0x10000)],
            "sra": [(0x80000000, 31), (0x80000000, 0), (0x80000000, 63), (0x7FFFFFFF, 31)],
            "srl": [(0x80000000, 31), (0x80000000, 0), (MASK, 32)],
            "sll": [(1, 31), (MASK, 0), (1, 33)],
            "slt": [(MASK, 0), (0, MASK), (0x80000000, 0x7FFFFFFF), (5, 5)],
            "sltu": [(MASK, 0), (0, MASK), (5, 5)],
            "sub": [(0, 1), (0x80000000, 1)],
            "add": [(MASK, 1), (0x7FFFFFFF, 1)],
        }
        for op in R_OPS:
            for a, b in fixed.get(op, []):
                self.r_type(op, a, b)
            for _ in range(6):
                self.r_type(op, self.operand(), self.operand())

        for op in I_OPS:
            for imm in IMM_CORNERS:
                self.i_type(op, self.operand(), imm)
            self.i_type(op, self.operand(), self.rng.randint(-2048, 2047))
        self.i_type("sltiu", 5, -1)
        self.i_type("slti", MASK, 0)
        for op in SHIFT_OPS:
            for shamt in (0, 1, 31, self.rng.randint(2, 30)):
                self.i_type(op, self.rng.choice([0x80000000, MASK, self.operand()]), shamt)

        # Upper immediates
        for value in (0, 0xFFFFF, 0x80000, 0x12345, self.rng.getrandbits(20)):
            rd = self.rng.choice(POOL)
            self.emit(f"lui {rd}, {value:#x}")
            self.record(rd, (value << 12) & MASK, f"lui {value:#x}")
        for value in (0, 1, 0xFFFFF, 0x80000):
            rd = self.rng.choice(POOL)
            here = self.label("auipc")
            self.emit(f"{here}:", f"auipc {rd}, {value:#x}")
            self.record(rd, {"symbol": here, "add": (value << 12) & MASK}, f"auipc {value:#x}")

    # ------------------------------------------------------------------------
    # Writes to x0
    # ------------------------------------------------------------------------

    def zero_register(self):
        self.emit("li a0, 0x12345678", "li a1, 0x0F0F0F0F",
                  "add x0, a0, a1", "addi x0, a0, 1", "lui x0, 0xABCDE", "auipc x0, 1",
                  "mul x0, a0, a1", "div x0, a0, a1", "lw x0, 0(s0)", "jal x0, 1f", "1:")
        self.record("x0", 0, "x0 after writes")
        self.emit("add a2, x0, a0")
        self.record("a2", 0x12345678, "x0 as a source")

    # ------------------------------------------------------------------------
    # Branches and jumps
    # ------------------------------------------------------------------------

    def branch_pair(self, op):
        pairs = [(5, 5), (5, 6), (6, 5), (MASK, 1), (1, MASK), (0x80000000, 0x7FFFFFFF)]
        return pairs + [(self.operand(), self.operand())]

    def branches(self):
        for op in BRANCHES:
            for a, b in self.branch_pair(op):
                result = 2 if taken(op, a, b) else 1
                rs1, rs2 = self.rng.sample(["a0", "a1", "a2", "t3", "t4", "s5"], 2)
                forward, done = self.label("fwd"), self.label("done")
                self.emit(f"li {rs1}, {a & MASK:#x}", f"li {rs2}, {b & MASK:#x}", "li t0, 1",
                          f"{op} {rs1}, {rs2}, {forward}", f"j {done}", f"{forward}:", "li t0, 2", f"{done}:")
                self.record("t0", result, f"{op} forward {a & MASK:#x}, {b & MASK:#x}")

                back, entry, done = self.label("back"), self.label("entry"), self.label("done")
                self.emit(f"j {entry}", f"{back}:", "li t0, 2", f"j {done}", f"{entry}:",
                          f"li {rs1}, {a & MASK:#x}", f"li {rs2}, {b & MASK:#x}", "li t0, 1",
                          f"{op} {rs1}, {rs2}, {back}", f"{done}:")
                self.record("t0", result, f"{op} backward {a & MASK:#x}, {b & MASK:#x}")

        # Jumps with their links
        target, after = self.label("jal_target"), self.label("jal_link")
        self.emit(f"jal ra, {target}", f"{after}:", "ebreak", f"{target}:")
        self.record("ra", {"symbol": after, "add": 0}, "jal forward link")
        back, entry, after, done = (self.label("jal_back"), self.label("jal_entry"),
                                    self.label("jal_link"), self.label("jal_done"))
        self.emit(f"j {entry}", f"{back}:", "li t0, 2", f"j {done}", f"{entry}:", "li t0, 1",
                  f"jal t5, {back}", f"{after}:", "ebreak", f"{done}:")
        self.record("t0", 2, "jal backward")
        self.record("t5", {"symbol": after, "add": 0}, "jal backward link")

        target, after = self.label("jalr_target"), self.label("jalr_link")
        self.emit(f"la t1, {target} - 20", f"jalr t2, 20(t1)", f"{after}:", "ebreak", f"{target}:")
        self.record("t2", {"symbol": after, "add": 0}, "jalr positive offset")
        target, after = self.label("jalr_target"), self.label("jalr_link")
        self.emit(f"la t1, {target} + 33", f"jalr t1, -32(t1)", f"{after}:", "ebreak", f"{target}:")
        self.record("t1", {"symbol": after, "add": 0}, "jalr with bit 0 cleared, rd = rs1")

    def long_branches(self):
        # Zero words are illegal instructions, so a jump that lands inside
        # the filler halts the core
        forward, entry, back, done, done_back = (self.label("far_fwd"), self.label("far_entry"),
                                                 self.label("far_back"), self.label("far_done"),
                                                 self.label("far_done_back"))
        self.emit("li t0, 1", "li a0, 3", "li a1, 4", f"j {entry}",
                  f"{back}:", "li t1, 7", f"j {done_back}",
                  ".skip 2048",
                  f"{entry}:", f"blt a0, a1, {forward}", "li t0, 9",
                  ".skip 1024",
                  f"{forward}:", f"bltu a1, a0, {done}", f"bgeu a1, a0, {back}",
                  f"{done}:", "li t1, 9",
                  f"{done_back}:")
        self.record("t0", 1, "long forward branch")
        self.record("t1", 7, "long backward branch")

        far, after = self.label("far_jal"), self.label("far_link")
        self.emit(f"jal a7, {far}", f"{after}:", ".skip 1536", f"{far}:")
        self.record("a7", {"symbol": after, "add": 0}, "long jal link")

    # ------------------------------------------------------------------------
    # Loads and stores
    # ------------------------------------------------------------------------

    def memory_access(self):
        base = "buffer"
        words = [0x80FF7F01, 0x0000FFFF, 0x7FFF8000, self.rng.getrandbits(32)]
        self.emit(f"la s1, {base}")
        for index, word in enumerate(words):
            self.emit(f"li t0, {word:#x}", f"sw t0, {4 * index}(s1)")
            store("sw", self.memory, 4 * index, word)

        for op, size in (("lb", 1), ("lbu", 1), ("lh", 2), ("lhu", 2), ("lw", 4)):
            for offset in range(0, 16, size):
                if op == "lw" and offset > 12:
                    continue
                rd = self.rng.choice(["t1", "t2", "a3", "s3"])
                self.emit(f"{op} {rd}, {offset}(s1)")
                self.record(rd, load(op, self.memory, offset), f"{op} buffer+{offset}")
        for op, offset in (("lb", -1), ("lhu", -2), ("lw", -4)):
            self.emit("addi s2, s1, 16", f"{op} t1, {offset}(s2)")
            self.record("t1", load(op, self.memory, 16 + offset), f"{op} negative offset {offset}")

        for op, size in (("sb", 1), ("sh", 2)):
            for offset in range(16, 24, size):
                value = self.rng.getrandbits(32)
                self.emit(f"li t0, {value:#x}", f"{op} t0, {offset}(s1)")
                store(op, self.memory, offset, value)
        store("sw", self.memory, 24, 0)
        self.emit("sw x0, 24(s1)", "fence", "lw t1, 16(s1)", "lw t2, 20(s1)", "lw t3, 24(s1)")
        self.record("t1", load("lw", self.memory, 16), "byte stores read back")
        self.record("t2", load("lw", self.memory, 20), "halfword stores read back")
        self.record("t3", 0, "word store of x0")

        # Store then load of the same word, back to back
        self.emit("li t0, 0xCAFEF00D", "sw t0, 28(s1)", "lbu t4, 29(s1)", "lw t5, 28(s1)")
        self.record("t4", 0xF0, "load right after a store")
        self.record("t5", 0xCAFEF00D, "word right after a store")

        # Constants in program memory
        self.emit("la s3, constants", "lw t1, 0(s3)", "lbu t2, 5(s3)", "lh t3, 6(s3)")
        self.record("t1", 0x89ABCDEF, "load from program memory")
        self.record("t2", 0x34, "byte load from program memory")
        self.record("t3", sext(0x8765, 16) & MASK, "halfword load from program memory")

    # ------------------------------------------------------------------------
    # Register bus
    # ------------------------------------------------------------------------

    def bus(self):
        self.emit(f"li s4, {BUS_BASE:#x}")
        for word in (0x0000, 0x0200, 0x1234, 0xFFFF):
            offset = 4 * word
            self.emit(f"li t0, {BUS_BASE + offset:#x}", "lw t1, 0(t0)")
            self.record("t1", bus_word(word), f"bus read of word {word:#x}")
        for index in range(4):
            value = self.rng.getrandbits(32)
            self.emit(f"li t0, {value:#x}", f"sw t0, {4 * (BUS_WRITE + index)}(s4)")
            self.bus_writes.append((BUS_WRITE + index, value))
        self.emit(f"lw t2, {4 * 5}(s4)", "addi t2, t2, 1")
        self.record("t2", (bus_word(5) + 1) & MASK, "bus read used at once")

    # ------------------------------------------------------------------------
    # Whole program
    # ------------------------------------------------------------------------

    def build(self):
        self.emit("la s0, signature")
        self.arithmetic()
        self.zero_register()
        self.branches()
        self.long_branches()
        self.memory_access()
        self.bus()

        count = len(self.expect)
        self.emit("la t0, signature", f"li t1, {count}", f"li t2, {BUS_BASE + 4 * COPY_WORD:#x}",
                  "copy_loop:", "lw t3, 0(t0)", "sw t3, 0(t2)", "addi t0, t0, 4", "addi t2, t2, 4",
                  "addi t1, t1, -1", "bnez t1, copy_loop", "end_of_test:", "ecall",
                  f"li t0, {BUS_BASE:#x}", "sw t0, 0(t0)")
        text = ["# Generated by tests/unit/cpu/rv32im_ref.py. Do not edit.",
                "    .section .text.start", "    .globl _start", "_start:"] + self.lines
        text += ["    .balign 4", "constants:", "    .word 0x89ABCDEF", "    .word 0x87653412",
                 "    .bss", "    .balign 4", "buffer:", "    .space 64",
                 "signature:", f"    .space {4 * count}", ""]
        writes = self.bus_writes + [(COPY_WORD + k, entry["value"]) for k, entry in enumerate(self.expect)]
        return "\n".join(text), {"halt": {"cause": CAUSE_ECALL, "symbol": "end_of_test"},
                                 "writes": writes,
                                 "notes": [None] * len(self.bus_writes) + [e["note"] for e in self.expect]}


# ============================================================================
# Halt programs
# ============================================================================

def halt_programs():
    """Every program ends at the instruction labelled halt_here, except
    not_taken, whose branch to a misaligned target must fall through"""
    cases = {
        "ecall":           (CAUSE_ECALL,   [], ["ecall"]),
        "ebreak":          (CAUSE_EBREAK,  [], ["ebreak"]),
        "illegal_zero":    (CAUSE_ILLEGAL, [], [".word 0x00000000"]),
        "illegal_ones":    (CAUSE_ILLEGAL, [], [".word 0xFFFFFFFF"]),
        "illegal_csr":     (CAUSE_ILLEGAL, [], [".word 0x34001073"]),
        "illegal_shift":   (CAUSE_ILLEGAL, [], [".word 0x40B51533"]),
        "illegal_muldiv":  (CAUSE_ILLEGAL, [], [".word 0x04B50533"]),
        "load_word":       (CAUSE_ACCESS,  ["la t0, buffer"], ["lw t1, 2(t0)"]),
        "load_half":       (CAUSE_ACCESS,  ["la t0, buffer"], ["lh t1, 1(t0)"]),
        "load_half_u":     (CAUSE_ACCESS,  ["la t0, buffer"], ["lhu t1, 3(t0)"]),
        "store_word":      (CAUSE_ACCESS,  ["la t0, buffer"], ["sw t0, 1(t0)"]),
        "store_half":      (CAUSE_ACCESS,  ["la t0, buffer"], ["sh t0, 3(t0)"]),
        "bus_byte_load":   (CAUSE_ACCESS,  [f"li t0, {BUS_BASE:#x}"], ["lb t1, 0(t0)"]),
        "bus_half_store":  (CAUSE_ACCESS,  [f"li t0, {BUS_BASE:#x}"], ["sh t0, 0(t0)"]),
        "bus_word_off":    (CAUSE_ACCESS,  [f"li t0, {BUS_BASE:#x}"], ["sw t0, 2(t0)"]),
        "jalr_target":     (CAUSE_TARGET,  ["la t0, halt_here"], ["jalr ra, 10(t0)"]),
        "jal_target":      (CAUSE_TARGET,  [], [f".word {encode_jal(1, 6):#010x}"]),
        "branch_target":   (CAUSE_TARGET,  ["li a0, 1"], [f".word {encode_branch(0, 10, 10, 6):#010x}"]),
        "not_taken":       (CAUSE_ECALL,   ["li a0, 1", "li a1, 2"],
                            [f".word {encode_branch(0, 10, 11, 6):#010x}", "nop", "nop", "ecall"]),
    }
    programs = {}
    for name, (cause, setup, body) in cases.items():
        label = "halt_here" if name != "not_taken" else "branch_here"
        lines = ["# Generated by tests/unit/cpu/rv32im_ref.py. Do not edit.",
                 "    .section .text.start", "    .globl _start", "_start:"]
        lines += [f"    {line}" for line in setup]
        lines += [f"{label}:"]
        if name == "not_taken":
            lines += [f"    {body[0]}", f"    {body[1]}", f"    {body[2]}", "halt_here:", f"    {body[3]}"]
        else:
            lines += [f"    {line}" for line in body]
        lines += [f"    li t0, {BUS_BASE:#x}", "    sw t0, 0(t0)", "    ecall", "    nop", "    nop",
                  "    .bss", "    .balign 4", "buffer:", "    .space 16", ""]
        programs[name] = ("\n".join(lines), {"halt": {"cause": cause, "symbol": "halt_here"},
                                             "writes": [], "notes": []})
    return programs


# ============================================================================
# Self-check against hand-computed values and the host C compiler
# ============================================================================

HAND = [
    ("mulh", MASK, MASK, 0), ("mulhu", MASK, MASK, 0xFFFFFFFE), ("mulhsu", MASK, MASK, MASK),
    ("mulhsu", 1, MASK, 0), ("mul", 0x10000, 0x10000, 0), ("div", -7, 2, -3 & MASK),
    ("rem", -7, 2, -1 & MASK), ("rem", 7, -2, 1), ("divu", 7, 0, MASK), ("rem", 5, 0, 5),
    ("div", 5, 0, MASK), ("remu", 5, 0, 5), ("div", 0x80000000, MASK, 0x80000000),
    ("rem", 0x80000000, MASK, 0), ("sra", 0x80000000, 31, MASK), ("srl", 0x80000000, 31, 1),
    ("sll", 1, 33, 2), ("sltu", 0, MASK, 1), ("slt", MASK, 0, 1), ("sltiu", 5, -1, 1),
    ("srai", 0x80000000, 0, 0x80000000), ("sub", 0, 1, MASK),
]

C_EXPRESSIONS = {
    "add": "a + b", "sub": "a - b", "sll": "a << (b & 31)", "slt": "(int32_t)a < (int32_t)b",
    "sltu": "a < b", "xor": "a ^ b", "srl": "a >> (b & 31)",
    "sra": "(uint32_t)((int32_t)a >> (b & 31))", "or": "a | b", "and": "a & b", "mul": "a * b",
    "mulh": "(uint32_t)(((int64_t)(int32_t)a * (int64_t)(int32_t)b) >> 32)",
    "mulhsu": "(uint32_t)(((int64_t)(int32_t)a * (int64_t)(uint64_t)b) >> 32)",
    "mulhu": "(uint32_t)(((uint64_t)a * (uint64_t)b) >> 32)",
    "div": "(uint32_t)((int32_t)a / (int32_t)b)", "divu": "a / b",
    "rem": "(uint32_t)((int32_t)a % (int32_t)b)", "remu": "a % b",
}


def self_check(seed, count):
    failures = [f"{op}({a:#x}, {b:#x}) = {alu(op, a, b):#x}, expected {want:#x}"
                for op, a, b, want in HAND if alu(op, a, b) != want]

    rng = random.Random(seed)
    cases = []
    for _ in range(count):
        op = rng.choice(R_OPS)
        a = rng.choice(CORNERS + [rng.getrandbits(32)] * 4)
        b = rng.choice(CORNERS + [rng.getrandbits(32)] * 4)
        # Skip what C leaves undefined
        if op in ("div", "rem", "divu", "remu") and b == 0:
            continue
        if op in ("div", "rem") and a == 0x80000000 and b == MASK:
            continue
        cases.append((op, a, b))
    body = "\n".join(f'    a = {a:#x}u; b = {b:#x}u; printf("%08x\\n", (uint32_t)({C_EXPRESSIONS[op]}));'
                     for op, a, b in cases)
    source = f"#include <stdint.h>\n#include <stdio.h>\nint main(void)\n{{\n    uint32_t a, b;\n{body}\n    return 0;\n}}\n"
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder)
        (path / "check.c").write_text(source)
        subprocess.run(["gcc", "-O0", "-fwrapv", "-o", str(path / "check"), str(path / "check.c")], check=True)
        output = subprocess.run([str(path / "check")], capture_output=True, text=True, check=True).stdout.split()
    if len(output) != len(cases):
        failures.append(f"host program printed {len(output)} results for {len(cases)} cases")
    for (op, a, b), text in zip(cases, output):
        if int(text, 16) != alu(op, a, b):
            failures.append(f"{op}({a:#x}, {b:#x}): reference {alu(op, a, b):#x}, host C {text}")
    return failures, len(HAND), len(cases)


# ============================================================================
# Checking a bench log
# ============================================================================

def symbols(elf):
    table = {}
    output = subprocess.run(["riscv64-unknown-elf-nm", str(elf)], capture_output=True, text=True, check=True)
    for line in output.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3:
            table[fields[2]] = int(fields[0], 16)
    return table


def resolve(value, table):
    if isinstance(value, dict):
        return (table[value["symbol"]] + value["add"]) & MASK
    return value


def check_log(expect_path, elf, log_path):
    expect = json.loads(pathlib.Path(expect_path).read_text())
    table = symbols(elf)
    failures = []
    halts, writes, bench = [], [], []
    for line in pathlib.Path(log_path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "W":
            writes.append((int(fields[1], 16), int(fields[2], 16)))
        elif fields[0] == "R":
            pass
        elif fields[0] == "HALT":
            halts.append((int(fields[1]), int(fields[2], 16)))
        elif fields[0] == "FAIL":
            bench.append(line)
        elif fields[0] == "CYCLES":
            pass
        else:
            failures.append(f"unparsed log line: {line}")
    failures += bench

    want_cause, want_pc = expect["halt"]["cause"], table[expect["halt"]["symbol"]]
    if len(halts) != 1:
        failures.append(f"{len(halts)} halt records, expected one")
    elif halts[0] != (want_cause, want_pc):
        failures.append(f"halt cause {halts[0][0]} at {halts[0][1]:#010x}, expected cause {want_cause} "
                        f"at {want_pc:#010x}")

    wanted = [(address, resolve(value, table)) for address, value in expect["writes"]]
    notes = expect["notes"]
    for index, (want, got) in enumerate(zip(wanted, writes)):
        if want != got:
            note = notes[index] if index < len(notes) and notes[index] else "bus write"
            failures.append(f"write {index} ({note}): word {got[0]:#06x} = {got[1]:#010x}, "
                            f"expected word {want[0]:#06x} = {want[1]:#010x}")
    if len(writes) != len(wanted):
        failures.append(f"{len(writes)} bus writes, expected {len(wanted)}")
    return failures, len(wanted)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="RV32IM reference and directed test generator")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate", help="write the test programs and their expectations")
    generate.add_argument("folder")
    generate.add_argument("--seed", type=int, default=1)
    check = commands.add_parser("check", help="compare a bench log with the expectation")
    check.add_argument("expect")
    check.add_argument("elf")
    check.add_argument("log")
    selfcheck = commands.add_parser("selfcheck", help="check the reference by hand values and host C")
    selfcheck.add_argument("--seed", type=int, default=1)
    selfcheck.add_argument("--count", type=int, default=2000)
    args = parser.parse_args()

    if args.command == "generate":
        folder = pathlib.Path(args.folder)
        folder.mkdir(parents=True, exist_ok=True)
        programs = {"main": Program(args.seed).build()}
        programs.update(halt_programs())
        for name, (source, expectation) in programs.items():
            (folder / f"{name}.S").write_text(source)
            (folder / f"{name}.json").write_text(json.dumps(expectation, indent=1) + "\n")
        print(" ".join(programs))
        return 0

    if args.command == "check":
        failures, count = check_log(args.expect, args.elf, args.log)
        name = pathlib.Path(args.log).stem
        for message in failures[:20]:
            print(f"FAIL {name}: {message}")
        if len(failures) > 20:
            print(f"FAIL {name}: {len(failures) - 20} more")
        if not failures:
            print(f"{name}: halt and {count} bus writes as expected")
        return 1 if failures else 0

    failures, hand, host = self_check(args.seed, args.count)
    for message in failures:
        print(f"FAIL selfcheck: {message}")
    print(f"selfcheck: {hand} hand-computed and {host} host-compiled cases, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
