#!/usr/bin/env python3
# Pass-1 peak rule trials on upright codes

import argparse
import multiprocessing
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "model"))
import dcr_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402

SETTINGS = {"CONTROL": 3, "DETECT": cases.detect_word(14, 60),
            "VOTE_RANGE": cases.vote_range(30, 84), "CODE_SIZE": 16}
RULES = (("single peak", range(0)), ("part bins", model.SUBMULTIPLES))


# decode one code by both rules
def trial(seed):
    o = seed % 8
    frame = cases.code_frame(seed, 16, 10.0, 0.0, o, cases.HIGH, fill=0.5)
    frame.draw()
    dots = model.detect(frame.pixels, SETTINGS)
    outcome = []
    for _, parts in RULES:
        model.SUBMULTIPLES = parts
        result = model.decode(dots, SETTINGS, "A")
        read = (result["status"] == model.STATUS_DECODED and result["orientation"] == o
                and result["code"] == frame.code)
        outcome.append((read, result["status"] == model.STATUS_DECODED and not read, result["status"]))
    return outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--codes", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    print("upright 16 x 16 codes at 10 px, half the sites dark, VOTE_RANGE 30 to 84, seeds 3000 on")
    with multiprocessing.Pool(args.jobs) as pool:
        outcomes = pool.map(trial, range(3000, 3000 + args.codes))
    for k, (name, _) in enumerate(RULES):
        read = sum(1 for outcome in outcomes if outcome[k][0])
        wrong = sum(1 for outcome in outcomes if outcome[k][1])
        statuses = sorted(set(outcome[k][2] for outcome in outcomes if not outcome[k][0]))
        print("%-12s %d of %d read, %d wrong, other statuses %s" % (name, read, len(outcomes), wrong, statuses))


if __name__ == "__main__":
    main()
