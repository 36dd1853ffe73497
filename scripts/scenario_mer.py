#!/usr/bin/env python3
# =============================================================================
# scenario_mer.py : scenario MER and decisions through the bit-exact chain
# =============================================================================
"""Usage: scenario_mer.py SCENARIO [--float] [--dc-shift N] [--worst K]

A soft value of 0 counts as bit 0, as the link's sign rule gives, so wrong
holds the zeros of sent ones, and sign counts only nonzero values of the
wrong sign.
"""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, os.path.join(HERE, "..", "tests", "tb", "top"))

from cofdm import frontend, qam, receiver, stimulus  # noqa: E402
from expect import data_frequencies  # noqa: E402

BANDS = [(-400, -300), (-300, -100), (-100, -20), (-20, 0),
         (1, 20), (20, 100), (100, 300), (300, 401)]


def main(argv=None):
    parser = argparse.ArgumentParser(prog="scenario_mer.py")
    parser.add_argument("scenario")
    parser.add_argument("--float", dest="fixed", action="store_false",
                        help="the floating-point twin instead of the bit-exact model")
    parser.add_argument("--dc-shift", type=int,
                        help="one front-end DC loop shift in place of the model's steps")
    parser.add_argument("--worst", type=int, default=6)
    args = parser.parse_args(argv)

    # A changed shift is a study of a proposed fix, never the design.
    if args.dc_shift is not None:
        frontend.DC_SHIFT_FIRST = frontend.DC_SHIFT_LAST = args.dc_shift

    case = stimulus.load_scenario(args.scenario)
    sent, _, _, codes = stimulus.build(case)
    unit = receiver.Receiver(stimulus.receiver_config(case), fixed=args.fixed,
                             qam256=True)
    symbols = unit.run(receiver.streams_from_channel(codes))

    # Each combined symbol against the sent symbol nearest to it
    freqs = data_frequencies()
    error = np.zeros(freqs.size)
    wrong = np.zeros(freqs.size, dtype=np.int64)
    zero = np.zeros(freqs.size, dtype=np.int64)
    count = 0
    for symbol in symbols:
        if not symbol["mask"]:
            continue
        m = qam.bits_per_axis(symbol["mod"])
        eq = np.asarray(symbol["eq"])
        best = None
        for index, bits in enumerate(sent.bits):
            bits = np.asarray(bits)
            if bits.size != 700 * 2 * m or sent.mods[index] != symbol["mod"]:
                continue
            levels = np.asarray(qam.map_bits(bits, symbol["mod"]))
            power = np.mean(np.abs(eq - levels) ** 2)
            if best is None or power < best[0]:
                best = (power, index, levels, bits)
        if best is None:
            print(f"symbol {symbol['count']}: no sent symbol of modulation {symbol['mod']}")
            continue
        _, index, levels, bits = best
        relative = np.abs(eq - levels) ** 2 / np.mean(np.abs(levels) ** 2)
        error += relative
        count += 1
        line = f"symbol {symbol['count']:3d} sent {index:3d} mod {symbol['mod']} " \
               f"mask {symbol['mask']:x} scale {int(symbol['scale']):5d} " \
               f"MER {-10 * np.log10(np.mean(relative)):5.1f} dB"
        soft = np.asarray(symbol["soft"]).reshape(700, 2 * m)
        flags = bits.reshape(700, 2 * m).astype(bool)
        wrong += np.count_nonzero((soft < 0) != flags, axis=1)
        zero += np.count_nonzero(soft == 0, axis=1)
        line += f" wrong {np.count_nonzero((soft < 0) != flags):4d}" \
                f" zero {np.count_nonzero(soft == 0):4d}" \
                f" sign {np.count_nonzero(((soft < 0) != flags) & (soft != 0)):4d}" \
                f" of {soft.size}"
        print(line)
    if not count:
        print("no combined symbol")
        return 1

    # Bands and worst carriers
    mean = error / count
    print(f"MER over {count} symbols {-10 * np.log10(np.mean(mean)):.1f} dB")
    for low, high in BANDS:
        chosen = (freqs >= low) & (freqs < high)
        print(f"carriers {low:4d} to {high - 1:4d}  MER {-10 * np.log10(np.mean(mean[chosen])):5.1f} dB"
              f"  wrong {int(wrong[chosen].sum()):5d}  zero {int(zero[chosen].sum()):5d}")
    for d in np.argsort(-mean)[:args.worst]:
        print(f"carrier {int(freqs[d]):4d}  MER {-10 * np.log10(mean[d]):5.1f} dB"
              f"  wrong {int(wrong[d])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
