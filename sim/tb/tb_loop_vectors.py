#!/usr/bin/env python3
# ============================================================================
# tb_loop_vectors.py   Vectors and receiver set-up of the loop scenario
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

from dpd import loop, observe, pa
from dpd.framer import frame
from dpd.predistorter import predistort
from dpd.tables import UNITY, table_writes, unity
from dpd.vectors import ELEMENTS, hex_words, signals, write

# The windowed sinc of the channel reaches 32 samples ahead, so the receiver
# sends sample n once DAC word n + LOOKAHEAD has left. 12 covers the
# shortest loop delay (20.37 samples).
LOOKAHEAD = 12


def channel_lines(sources):
    lines = [f"drive {float(pa.DRIVE).hex()}", f"lookahead {LOOKAHEAD}"]
    for module, (delay, gain, noise) in enumerate(loop.CHANNELS):
        kernel, whole = channel_kernel(delay)
        if whole + LOOKAHEAD < observe.SINC_HALF:
            raise ValueError(f"module {module}: loop delay {delay} too short for the lookahead")
        lines.append(f"module {module} {whole} {complex(gain).real.hex()} {complex(gain).imag.hex()} "
                     f"{(noise / np.sqrt(2.0)).hex()}")
        lines.append(" ".join(float(k).hex() for k in kernel))
    for module, rms in sorted(sources.items()):
        lines.append(f"source {module} {float(rms).hex()}")
    return lines


# The kernel of observe.Channel.delayed, taken from the same formula
def channel_kernel(delay):
    whole = int(np.floor(delay))
    fraction = delay - whole
    taps = np.arange(-observe.SINC_HALF, observe.SINC_HALF + 1)
    kernel = np.sinc(taps - fraction) * np.kaiser(taps.size, 9.0)
    kernel /= kernel.sum()
    return kernel, whole


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the vectors of the closed-loop scenario")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--samples", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--noise-module", type=int, action="append", default=[],
                        help="module whose output is replaced by noise of the same power")
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)

    # Three carriers at -16 dBFS on every element, unity tables, LIMIT 20,000
    xi, xq = signals(args.samples, args.seed)
    coef_i, coef_q = unity()
    for e in range(ELEMENTS):
        write(args.out / f"in_{e}.hex", hex_words(xi[e], xq[e]))
    write(args.out / "cfg.hex", [f"{UNITY:05x} 00000 {loop.OPERATING_LIMIT:04x}"] * ELEMENTS)
    # Noise of a failed module, per component, at the power of the output
    # that the unity tables give
    sources = {}
    for module in args.noise_module:
        if not 0 <= module < ELEMENTS:
            parser.error(f"no module {module}")
        yi, yq, _ = predistort(xi[module], xq[module], coef_i, coef_q, 0)
        out = frame(yi, yq, UNITY, 0, loop.OPERATING_LIMIT)
        w = pa.PowerAmplifier(module, pa.DRIVE).run(out["oi"], out["oq"])
        sources[module] = np.sqrt(np.mean(np.abs(w) ** 2) / 2.0)

    for bank in (0, 1):
        write(args.out / f"tbl_bank{bank}.hex",
              [f"{address:04x} {data_i:05x} {data_q:05x}"
               for e in range(ELEMENTS) for address, data_i, data_q in table_writes(e, bank, coef_i, coef_q)])
        for e in range(ELEMENTS):
            yi, yq, _ = predistort(xi[e], xq[e], coef_i, coef_q, bank)
            out = frame(yi, yq, UNITY, 0, loop.OPERATING_LIMIT)
            write(args.out / f"exp_b{bank}_{e}.hex", hex_words(out["oi"], out["oq"]))

    write(args.out / "channel.txt", channel_lines(sources))
    peak = max(float(np.max(np.hypot(xi[e], xq[e]))) for e in range(ELEMENTS))
    print(f"loop vectors: {args.samples} samples, seed {args.seed}, peak input magnitude {peak:.0f}, "
          f"lookahead {LOOKAHEAD}" + "".join(f", module {m} noise of {r:.1f} rms" for m, r in sources.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
