#!/usr/bin/env python3
"""Random sweeps for the bc_extend unit test, with the reference model's expected results."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bc_model  # noqa: E402

ONE = bc_model.ONE
TAG_BITS = 32
ORDERS = 65536


def random_fractions(rng, fill):
    """Window fractions summing to at most 1.0, in one of several shapes."""
    shape = rng.choice(["spread", "spread", "spread", "single", "anywhere", "full", "empty"])
    a = [0] * 32
    if shape == "empty":
        return a
    if shape == "single":
        a[rng.randrange(0, fill + 1)] = ONE
        return a
    positions = list(range(32)) if shape == "anywhere" else list(range(fill + 1))
    total = ONE if shape == "full" else rng.randrange(0, ONE + 1)
    cuts = sorted(rng.randrange(0, total + 1) for _ in range(len(positions) - 1))
    parts = [b - a_ for a_, b in zip([0] + cuts, cuts + [total])]
    for position, part in zip(positions, parts):
        a[position] = part
    return a


def random_fraction(rng):
    return rng.choice([0, ONE, ONE - 1, 1, rng.randrange(0, ONE + 1), ONE - rng.randrange(0, 0x400),
                       rng.randrange(0, 0x400)])


def random_sweep(rng):
    fill = rng.choice([rng.randrange(0, 24), rng.randrange(16, 24)])
    call = rng.randrange(0, 9)
    nuc = rng.randrange(4)
    prev_valid = rng.random() < 0.85
    prev_nuc = rng.choice([nuc, rng.randrange(4)]) if prev_valid else rng.randrange(4)
    next_nuc = rng.choice([nuc, prev_nuc, rng.randrange(4)])
    if prev_valid and rng.random() < 0.4:
        # every base incorporates or carries forward, so templates move across many words
        bases = [rng.choice([nuc, prev_nuc]) for _ in range(fill)] + [0] * (32 - fill)
    else:
        bases = [rng.randrange(4) for _ in range(fill)] + [0] * (32 - fill)
    if rng.random() < 0.1:
        # bases past the fill are carried as they are
        bases[fill:] = [rng.randrange(4) for _ in range(32 - fill)]
    a = random_fractions(rng, fill)
    pe = random_fraction(rng)
    cf = random_fraction(rng)
    metric = rng.choice([0, 0xFFFFFF, rng.randrange(0x1000000), rng.randrange(0x100)])
    bias = rng.choice([0, 0xFFFF, rng.randrange(0x10000), rng.randrange(0x10)])
    return dict(fill=fill, call=call, nuc=nuc, prev_nuc=prev_nuc, next_nuc=next_nuc, prev_valid=prev_valid,
                bases=bases, a=a, pe=pe, cf=cf, metric=metric, bias=bias, tag=rng.getrandbits(TAG_BITS))


def gap(rng, lanes, after_reset):
    sweep_cycles = 32 // lanes
    if after_reset is not None:
        # the reset takes two cycles and the next sweep may start in the first cycle after it
        return after_reset + 2 + rng.choice([0, 0, 1, 5])
    roll = rng.random()
    if roll < 0.1:
        return sweep_cycles + rng.randrange(2, 12)
    if lanes == 4 and roll < 0.4:
        return sweep_cycles + 1
    return sweep_cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=(2, 4), required=True)
    parser.add_argument("--sweeps", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    tally = dict.fromkeys(["shift0", "shift1", "shift2", "flow0", "same_nuc", "metric_zero", "metric_max",
                           "pe_one", "cf_one", "bases_past_fill", "resets", "long_carry", "lags"], 0)
    reset_offset = None
    since_first = 4
    setup_lines = []
    parent_lines = []
    child_lines = []
    result_lines = []
    for _ in range(args.sweeps):
        sweep = random_sweep(rng)
        a_child, bases_child, fill_child, pred = bc_model.extend(
            sweep["a"], sweep["bases"], sweep["fill"], sweep["call"], sweep["nuc"],
            sweep["prev_nuc"] if sweep["prev_valid"] else None, sweep["pe"], sweep["cf"])
        # the observed signal is often near the prediction, so that small residuals occur too
        observed = rng.choice([0, 0xFFFF, rng.randrange(0x10000), min(0xFFFF, max(0, pred + rng.randrange(-64, 64)))])
        metric = bc_model.metric_step(sweep["metric"], observed, pred, sweep["bias"])

        inphase = bc_model.inphase_step(a_child, fill_child)
        # the raw sum of the carries, of which the datapath keeps bits 19 to 8
        lag = bc_model.lag_total(sweep["a"], sweep["bases"], sweep["fill"], sweep["nuc"],
                                 sweep["prev_nuc"] if sweep["prev_valid"] else None, sweep["next_nuc"],
                                 sweep["pe"], sweep["cf"])

        grown = sweep["fill"] + sweep["call"]
        tally["shift%d" % ((grown >> 2) - 5 if grown >= 24 else 0)] += 1
        tally["flow0"] += not sweep["prev_valid"]
        tally["same_nuc"] += sweep["prev_valid"] and sweep["nuc"] == sweep["prev_nuc"]
        tally["metric_zero"] += metric == 0
        tally["metric_max"] += metric == 0xFFFFFF
        tally["pe_one"] += sweep["pe"] == ONE
        tally["cf_one"] += sweep["cf"] == ONE
        tally["bases_past_fill"] += any(sweep["bases"][sweep["fill"]:])
        tally["long_carry"] += sweep["prev_valid"] and grown > 8 and all(
            base in (sweep["nuc"], sweep["prev_nuc"]) for base in sweep["bases"][:sweep["fill"]])

        setup = gap(rng, args.lanes, reset_offset)
        # a first sweep of a pop starts a lag signal, which needs the sweeps after it free of resets
        first = since_first >= 4 and rng.random() < 0.5
        since_first = 0 if first else since_first + 1
        tally["lags"] += first
        setup = (setup << 1) | int(first)
        # a few sweeps are cut short by a reset this many cycles after their start
        reset_offset = None
        if since_first >= 4 and rng.random() < 0.04:
            reset_offset = rng.choice([rng.randrange(1, 26), rng.randrange(1, 6)])
        tally["resets"] += reset_offset is not None
        setup = (setup << 5) | (reset_offset or 0)
        setup = (setup << 1) | (reset_offset is not None)
        for value, width in ((sweep["call"], 4), (sweep["fill"], 5), (bc_model.pack_bases(sweep["bases"]), 64),
                             (sweep["nuc"], 2), (sweep["prev_nuc"], 2), (sweep["next_nuc"], 2),
                             (int(sweep["prev_valid"]), 1),
                             (sweep["pe"], 16), (sweep["cf"], 16), (observed, 16), (sweep["metric"], 24),
                             (sweep["bias"], 16), (sweep["tag"], TAG_BITS)):
            setup = (setup << width) | value
        setup_lines.append("%062x" % setup)
        parent_lines.extend("%016x" % word for word in bc_model.pack_state(sweep["a"]))
        child_lines.extend("%016x" % word for word in bc_model.pack_state(a_child))
        result = (lag << 125) | (inphase << 109) | (metric << 85) | (pred << 69)
        result |= (bc_model.pack_bases(bases_child) << 5) | fill_child
        result_lines.append("%037x" % result)

    # Child orders: observed signal, lag signal and step, and the four calls
    order_lines = []
    for _ in range(ORDERS):
        observed = rng.choice([rng.randrange(0x10000), rng.randrange(0x4000), 0, 0xFFFF])
        base = rng.choice([0, 0xFFFF, rng.randrange(0x10000), rng.randrange(0x1000)])
        step = min(0xFFFF - base, rng.choice([0, 1, rng.randrange(0x900), rng.randrange(0x10000)]))
        if rng.random() < 0.3:
            # near the middle between two lengths, where the order turns
            observed = max(0, min(0xFFFF, base + (2 * rng.randrange(9) + 1) * step // 2 + rng.randrange(-2, 3)))
        calls = bc_model.child_calls(observed, base, step)
        order_lines.append("%04x%04x%04x%04x" % (observed, base, step, sum(h << (4 * k) for k, h in enumerate(calls))))

    for name, lines in (("setup", setup_lines), ("parent", parent_lines), ("child", child_lines),
                        ("result", result_lines), ("order", order_lines)):
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "count.hex"), "w") as handle:
        handle.write("%x\n" % args.sweeps)
    print(" ".join("%s %d" % item for item in tally.items()))


if __name__ == "__main__":
    main()
