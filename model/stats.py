#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stats.py
# Drop rates and issue groups of random 4 KB records
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lze_model as model

ENTROPY_BEATS = 64


def measure(seed, comparators):
    rng = random.Random(seed)
    prefix = bytes(rng.getrandbits(8) for _ in range(model.PREFIX_MAX))
    record = bytes(rng.getrandbits(8) for _ in range(model.RECORD_MAX))
    image = model.parse_image(model.build_image(prefix))
    return model.run_record(image, record, comparators)


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Model figures for random 4 KB records on a full prefix")
    parser.add_argument("--seeds", type=int, default=10)
    args = parser.parse_args(argv)

    header = ("C", "seed", "groups", "tokens", "beats", "lookups", "lost", "%", "candidates", "lost", "%",
              "inserts", "lost", "%")
    print(("%2s %5s %7s %7s %6s" + " %8s %5s %5s" * 3) % header)
    for comparators in (2, 1):
        totals = [0] * 9
        for seed in range(1, args.seeds + 1):
            result = measure(seed, comparators)
            beats = ENTROPY_BEATS + (len(result.tokens) + 3) // 4
            values = (result.groups, len(result.tokens), beats, result.lookups, result.dropped_lookups,
                      result.candidates, result.dropped_candidates, result.inserts, result.dropped_inserts)
            totals = [total + value for total, value in zip(totals, values)]
            print("%2d %5d %7d %7d %6d %8d %5d %5.1f %8d %5d %5.1f %8d %5d %5.1f" % (
                comparators, seed, result.groups, len(result.tokens), beats,
                result.lookups, result.dropped_lookups, percent(result.dropped_lookups, result.lookups),
                result.candidates, result.dropped_candidates,
                percent(result.dropped_candidates, result.candidates),
                result.inserts, result.dropped_inserts, percent(result.dropped_inserts, result.inserts)))
        count = args.seeds
        groups, tokens, beats, lookups, lost_lookups, candidates, lost_candidates, inserts, lost_inserts = totals
        print("%2d %5s %7.0f %7.0f %6.0f %8.0f %5.0f %5.1f %8.0f %5.0f %5.1f %8.0f %5.0f %5.1f" % (
            comparators, "mean", groups / count, tokens / count, beats / count,
            lookups / count, lost_lookups / count, percent(lost_lookups, lookups),
            candidates / count, lost_candidates / count, percent(lost_candidates, candidates),
            inserts / count, lost_inserts / count, percent(lost_inserts, inserts)))
        print("   positions with a candidate: %.1f%% of looked-up positions" %
              percent(candidates, lookups - lost_lookups))
    return 0


if __name__ == "__main__":
    sys.exit(main())
