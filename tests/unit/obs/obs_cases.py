#!/usr/bin/env python3
# ============================================================================
# obs_cases.py   Observation path unit script and receiver words
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "acc"))

from unit_script import Script, sign_extend, word  # noqa: E402

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

OBS_SELECT = 0x0200
OBS_PHASE  = 0x0201
OBS_STATUS = 0x0202
OBS_COEF   = 0x0210

ALIGNED, SETTLING, RELEASED = 1, 2, 4
NAMES = ("m11", "m12", "m21", "m22", "dc_i", "dc_q")
WIDTHS = (18, 18, 18, 18, 16, 16)
RESET = (16384, 0, 0, 16384, 0, 0)
WORDS = 1 << 18

# A settle is 1,200 samples, 1,000 cpu_clk cycles
SETTLE_CPU = 1000
HOLD_CPU = 300


def coef_address(element, index):
    return OBS_COEF + 8 * element + index


# ----------------------------------------------------------------------------
# Receiver words
# ----------------------------------------------------------------------------
# Random codes with bursts of full-scale codes, alternating extremes that
# drive the aligner into saturation, and quiet stretches


def receiver_words(rng):
    codes_i = rng.integers(-2048, 2048, WORDS)
    codes_q = rng.integers(-2048, 2048, WORDS)
    position = 0
    while position < WORDS:
        length = int(rng.integers(4, 40))
        kind = rng.random()
        span = slice(position, min(WORDS, position + length))
        count = span.stop - span.start
        if kind < 0.08:
            codes_i[span] = rng.choice([-2048, 2047], count)
            codes_q[span] = rng.choice([-2048, 2047, 0], count)
        elif kind < 0.16:
            sign = np.where(np.arange(count) % 2 == 0, 1, -1) * rng.choice([-1, 1])
            codes_i[span] = sign * 2047
            codes_q[span] = -sign * 2047
        elif kind < 0.22:
            codes_i[span] = rng.integers(-4, 5, count)
            codes_q[span] = rng.integers(-4, 5, count)
        position += length + int(rng.integers(20, 200))
    return codes_i, codes_q


def random_coefficients(rng, kind):
    if kind == "identity":
        return list(RESET)
    if kind == "extreme":
        matrix = [int(v) for v in rng.choice([131071, -131072, 65536, -65536, 0], 4)]
        offset = [int(v) for v in rng.choice([32767, -32768, 0, 16384], 2)]
        return matrix + offset
    matrix = [int(16384 + rng.integers(-3000, 3000)), int(rng.integers(-4000, 4000)),
              int(rng.integers(-4000, 4000)), int(16384 + rng.integers(-3000, 3000))]
    if kind == "wide":
        matrix = [int(v) for v in rng.integers(-131072, 131072, 4)]
    offset = [int(v) for v in rng.integers(-2000, 2000, 2)]
    return matrix + offset


# ----------------------------------------------------------------------------
# Script
# ----------------------------------------------------------------------------


class Plan:

    def __init__(self, rng):
        self.rng = rng
        self.script = Script()
        self.coefficients = [list(RESET) for _ in range(4)]
        self.select = 0
        self.phase = 0
        self.events = []

    def config(self):
        return {"select": self.select, "phase": self.phase, "coef": list(self.coefficients[self.select])}

    def write_coefficient(self, element, index, value):
        tag = self.script.write(coef_address(element, index), value & ((1 << WIDTHS[index]) - 1))
        self.coefficients[element][index] = value
        self.events.append({"tag": tag, "settle": element == self.select, "config": self.config()})

    def write_phase(self, phase):
        tag = self.script.write(OBS_PHASE, phase)
        self.phase = phase
        self.events.append({"tag": tag, "settle": True, "config": self.config()})

    def write_select(self, element):
        tag = self.script.write(OBS_SELECT, element)
        self.select = element
        self.events.append({"tag": tag, "settle": True, "config": self.config(), "select": element})

    def settle_and_hold(self, name):
        script = self.script
        script.idle(SETTLE_CPU // 2)
        script.read(OBS_STATUS, f"{name}.settling", {"mask": 0x7, "value": ALIGNED | SETTLING | RELEASED})
        script.poll(OBS_STATUS, SETTLING, 0, 2000, f"{name}.wait")
        script.idle(HOLD_CPU)
        script.read(OBS_STATUS, f"{name}.settled", {"mask": 0x7, "value": ALIGNED | RELEASED})


def registers(plan):
    script = plan.script
    script.read(OBS_SELECT, "reset.select", 0)
    script.read(OBS_PHASE, "reset.phase", 0)
    script.read(OBS_STATUS, "reset.status", {"mask": ALIGNED | RELEASED, "value": 0})
    for element in range(4):
        for index, value in enumerate(RESET):
            script.read(coef_address(element, index), f"reset.e{element}.{NAMES[index]}", value)

    # Field widths, with signed fields sign-extended
    for value in (0xFFFFFFFF, 0x00020000, 0x0001FFFF, 0xA5A5A5A5):
        for index in range(6):
            script.write(coef_address(3, index), value)
            script.read(coef_address(3, index), expect=word(sign_extend(value, WIDTHS[index])))
    for value in (0xFFFFFFC5, 0x3F, 0x40):
        script.write(OBS_PHASE, value)
        script.read(OBS_PHASE, expect=value & 0x3F)
    for value in (0xFFFFFFFE, 3, 4):
        script.write(OBS_SELECT, value)
        script.read(OBS_SELECT, expect=value & 0x3)
    script.write(OBS_STATUS, 0xFFFFFFFF)
    script.read(OBS_STATUS, "ro.status", {"mask": 0xFFFF0000, "value": 0})

    # Back to the power-on values
    for index, value in enumerate(RESET):
        script.write(coef_address(3, index), value)
    script.write(OBS_PHASE, 0)
    script.write(OBS_SELECT, 0)

    # Addresses that hold no register still acknowledge
    for address in (0x0203, 0x020F, 0x0230, 0x02FF):
        script.read(address)
        script.write(address, 0x5A5A5A5A)


def domain_reset(plan, domain, first):
    # Reset in mid-traffic, accesses during it, and one access in the first
    # cpu_clk cycle after it. Only the obs_sclk reset must refuse accesses.
    script = plan.script
    name = f"{domain}_{first}"
    refused = "zero" if domain == "obs" else None
    other = (plan.select + 1) % 4
    script.command(f"{domain}_rst_on")
    if domain == "obs":
        script.command("aligned 0")
    script.idle(6)
    script.read(OBS_PHASE, f"{name}.during.phase", refused)
    script.write(coef_address(other, 1), 1111, f"{name}.during.write")
    script.read(coef_address(plan.select, 0), f"{name}.during.m11", refused)
    script.read(OBS_STATUS, f"{name}.during.status", refused if domain == "obs" else
                {"mask": RELEASED, "value": 0})
    script.idle(30)
    event = {"domain": domain, "first": first, "old": plan.config()}
    script.command(f"{domain}_rst_off")
    if first == "write":
        new_phase = (plan.phase + 5) % 64
        event["tag"] = script.write(OBS_PHASE, new_phase, f"{name}.first.write")
        script.idle(8)
        event["readback"] = script.read(OBS_PHASE, f"{name}.first.readback")
        event["new_phase"] = new_phase
        plan.phase = new_phase
        event["taken"] = plan.config()
        plan.events.append({"reset": event})
        plan.write_phase(new_phase)
    else:
        event["tag"] = script.read(OBS_PHASE, f"{name}.first.read")
        event["value"] = plan.phase
        plan.events.append({"reset": event})
    script.idle(20)
    if domain == "obs":
        script.command("aligned 1")
    script.read(coef_address(other, 1), f"{name}.during.kept",
                plan.coefficients[other][1] & 0xFFFFFFFF if domain == "obs" else None)
    script.poll(OBS_STATUS, RELEASED | SETTLING, RELEASED, 3000, f"{name}.released")
    script.idle(HOLD_CPU)


def build(directory, seed):
    rng = np.random.default_rng(seed)
    plan = Plan(rng)
    script = plan.script
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)

    codes_i, codes_q = receiver_words(rng)
    (directory / "words.hex").write_text("".join(f"{(i & 0xFFF) << 12 | (q & 0xFFF):06x}\n"
                                                 for i, q in zip(codes_i, codes_q)))

    registers(plan)
    plan.events.append({"tag": None, "settle": True, "config": plan.config()})

    # Lanes aligned, first release
    script.command("aligned 1")
    script.poll(OBS_STATUS, ALIGNED | RELEASED | SETTLING, ALIGNED | RELEASED, 5000, "first.release")
    script.idle(HOLD_CPU)

    # Every aligner phase, with the coefficients of the selected element or
    # of a newly selected one
    phases = rng.permutation(64)
    kinds = ["identity", "small", "small", "wide", "extreme"]
    for number, phase in enumerate(phases):
        kind = kinds[number % len(kinds)] if number else "identity"
        values = random_coefficients(rng, kind)
        if number % 4 == 3:
            # Load a set that is not selected, which must not settle, and
            # then select it
            element = int((plan.select + 1 + rng.integers(0, 3)) % 4)
            for index, value in enumerate(values):
                plan.write_coefficient(element, index, value)
            script.idle(HOLD_CPU)
            plan.write_select(element)
        else:
            for index, value in enumerate(values):
                plan.write_coefficient(plan.select, index, value)
        plan.write_phase(int(phase))
        plan.settle_and_hold(f"phase{number}")

    # Domain resets, each alone, in mid-traffic
    domain_reset(plan, "obs", "write")
    domain_reset(plan, "obs", "read")
    domain_reset(plan, "dsp", "write")
    domain_reset(plan, "dsp", "read")
    script.read(OBS_STATUS, "end.status", {"mask": 0xFFFF0000, "value": 0})

    # Power-on reset of the register bus
    script.command("bus_rst 5")
    script.idle(10)
    script.read(OBS_SELECT, "por.select", 0)
    script.read(OBS_PHASE, "por.phase", 0)
    for index, value in enumerate(RESET):
        script.read(coef_address(0, index), f"por.{NAMES[index]}", value)

    script.save(directory, {"events": plan.events})
    print(f"obs_cases: {len(plan.events)} events, {len(script.expect)} accesses in {directory}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    build(arguments.directory, arguments.seed)


if __name__ == "__main__":
    main()
