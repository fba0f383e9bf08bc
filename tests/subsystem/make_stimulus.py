#!/usr/bin/env python3
# ============================================================================
# make_stimulus.py   Periodic predistorter and receiver streams
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from dpd import capture, framer, loop, observe, predistorter, tables  # noqa: E402

ELEMENTS = 4

# Element 2 runs with a low limit, so the limiter flags and the row
# exclusion are exercised. Element 3 is driven 10 dB harder into a receiver
# of lower gain, so its observation reaches segment 11 and the solve fits
# nearly every unknown.
LEVELS   = (loop.NORMAL_DBFS, loop.NORMAL_DBFS, loop.NORMAL_DBFS, -6.0)
LIMITS   = (loop.OPERATING_LIMIT, loop.OPERATING_LIMIT, 11000, 32767)
RECEIVER = (None, None, None, 0.035 * np.exp(1j * np.deg2rad(-160.0)))


def element_streams(index, period, seed):
    element = loop.Element(index, length=period, seed=seed)
    element.limit = LIMITS[index]
    if RECEIVER[index] is not None:
        element.channel.gain = complex(RECEIVER[index])
    xi, xq = loop.three_carrier(period, seed * 1000003 + 17 * (index + 1), LEVELS[index])

    # Three periods through the PA and the channel, the middle one kept, so
    # the kept period is exactly one period of a periodic stream. The
    # receiver codes go through the observation unit of the bench.
    sent = element.transmit(np.tile(xi, 3), np.tile(xq, 3))
    oi, oq = element.channel.observe(sent["w"])
    middle = slice(period, 2 * period)
    flags = capture.reference_flags(sent["lim"], sent["sat"])[middle]
    reference = capture.ebr_word(sent["yi"][middle], sent["yq"][middle], flags)
    codes = (oi[middle] & 0xFFF) << 12 | (oq[middle] & 0xFFF)
    clipped = int(observe.full_scale(oi[middle], oq[middle]).sum())
    return reference, codes, int(flags.astype(bool).sum()), clipped


# ============================================================================
# Fully excited traffic
# ============================================================================
# Blocks of three-carrier traffic, 16 of every 20 at -30 dBFS so that knot 0
# of each tap passes the solver's hold threshold, three at -14 and -8 dBFS
# for the middle segments, and one at +24 dBFS, which the 16-bit range clips
# onto the edges and corners of the square. Only the samples near the
# corners (|y| up to 46,340, segment 11) reach knot 14.
EXCITED_BLOCK  = 512
EXCITED_LEVELS = (-30.0,) * 16 + (-14.0, -8.0, -14.0, 24.0)
EXCITED_TRIM   = 45875
EXCITED_LIMIT  = 32767
EXCITED_GAIN   = 0.05


def excited_traffic(period, seed):
    xi = np.zeros(period, dtype=np.int64)
    xq = np.zeros(period, dtype=np.int64)
    for block, start in enumerate(range(0, period, EXCITED_BLOCK)):
        level = EXCITED_LEVELS[block % len(EXCITED_LEVELS)]
        bi, bq = loop.three_carrier(period, seed + block, level)
        stop = min(period, start + EXCITED_BLOCK)
        xi[start:stop], xq[start:stop] = bi[start:stop], bq[start:stop]
    return xi, xq


# The trim of 0.7 keeps the framed corners (32,439) below the limit, so no
# reference sample is flagged and no row is left out. The module is linear,
# because the PA models compress the corners into the middle segments and
# the first fit is then refused. The receiver delay is rounded to whole
# samples, because the fractional-delay kernel spreads the clipped corners
# over segments 10 and 11 and knot 14 then falls below the hold threshold.
def excited_streams(index, period, seed):
    element = loop.Element(index, length=period, seed=seed)
    element.channel.delay = float(np.floor(element.channel.delay))
    element.channel.gain = EXCITED_GAIN * element.channel.gain / abs(element.channel.gain)
    xi, xq = excited_traffic(period, seed * 1000003 + 17 * (index + 1))

    yi, yq, sat = predistorter.predistort(np.tile(xi, 3), np.tile(xq, 3), *tables.unity(), 0)
    framed = framer.frame(yi, yq, EXCITED_TRIM, 0, EXCITED_LIMIT, ceiling=EXCITED_LIMIT)
    oi, oq = element.channel.observe(framed["oi"] + 1j * framed["oq"])
    middle = slice(period, 2 * period)
    flags = capture.reference_flags(framed["lim"], sat)[middle]
    reference = capture.ebr_word(yi[middle], yq[middle], flags)
    codes = (oi[middle] & 0xFFF) << 12 | (oq[middle] & 0xFFF)
    clipped = int(observe.full_scale(oi[middle], oq[middle]).sum())
    return reference, codes, int(flags.astype(bool).sum()), clipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--period", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--excited", action="store_true", help="traffic that excites every knot of every tap")
    args = parser.parse_args()
    streams = excited_streams if args.excited else element_streams
    limits = (EXCITED_LIMIT,) * ELEMENTS if args.excited else LIMITS

    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    header = "// generated by tests/subsystem/make_stimulus.py\n"
    with open(folder / "reference.hex", "w") as ref_file, open(folder / "codes.hex", "w") as code_file:
        ref_file.write(header)
        code_file.write(header)
        for index in range(ELEMENTS):
            reference, codes, flagged, clipped = streams(index, args.period, args.seed)
            ref_file.write("".join(f"{int(word):09x}\n" for word in reference))
            code_file.write("".join(f"{int(word):06x}\n" for word in codes))
            print(f"element {index}: {args.period} samples, {flagged} flagged reference samples, "
                  f"{clipped} receiver codes at full scale")
    (folder / "limits.hex").write_text(header + "".join(f"{limit:04x}\n" for limit in limits))


if __name__ == "__main__":
    main()
