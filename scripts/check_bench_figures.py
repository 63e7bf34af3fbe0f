#!/usr/bin/env python3
import argparse
import json
import sys

# TARGETS
# Each bound applies to the workload's figure and to the worst over all runs.
RESCALE_LIMIT = 64
REPLAY_LATENCY_LIMIT = 8

CHECKS = [
    ("bench_rescale_cycles", RESCALE_LIMIT),
    ("bench_max_rescale_cycles", RESCALE_LIMIT),
    ("bench_replay_latency_max", REPLAY_LATENCY_LIMIT),
    ("bench_max_replay_latency_max", REPLAY_LATENCY_LIMIT),
]
SHOWN = [
    "bench_replay_latency_min",
    "bench_min_replay_latency_min",
    "bench_replay_ended_early",
    "bench_max_replay_ended_early",
]


def main():
    parser = argparse.ArgumentParser(description="Check the bench figures of a sign-off report.")
    parser.add_argument("report", help="report.json of a sign-off run that included the bench")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        print("FAIL cannot read %s: %s" % (args.report, error))
        return 1

    figures = report.get("figures")
    bench = report.get("checks", {}).get("bench")
    if not isinstance(figures, dict) or not isinstance(bench, dict):
        print("FAIL %s has no figures or no bench check" % args.report)
        return 1

    failures = []
    if bench.get("status") != "pass":
        failures.append("the bench check is %s, not pass" % bench.get("status"))

    # LIMITS
    for name, limit in CHECKS:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            failures.append("%s is missing" % name)
            continue
        verdict = "ok" if value <= limit else "FAIL"
        print("%-32s %6g  limit %d  %s" % (name, value, limit, verdict))
        if value > limit:
            failures.append("%s is %g, over %d" % (name, value, limit))

    # REPLAY COUNT
    # A latency from a run with no measured replay proves nothing, so the
    # workload must have served at least one replay by a TX FIFO write.
    count = figures.get("bench_replay_count")
    if not isinstance(count, (int, float)):
        failures.append("bench_replay_count is missing")
    else:
        verdict = "ok" if count > 0 else "FAIL"
        print("%-32s %6g  above 0  %s" % ("bench_replay_count", count, verdict))
        if count <= 0:
            failures.append("no replay was measured")

    for name in SHOWN:
        if name in figures:
            print("%-32s %6g" % (name, figures[name]))

    if failures:
        for failure in failures:
            print("FAIL %s" % failure)
        return 1
    print("PASS bench figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
