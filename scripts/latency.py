#!/usr/bin/env python3
import re
import sys

# Edges after the token is accepted (edge 0), as the testbench counts them at the pins.
VALUE_WRITE_EDGE = 8
DISPATCH_FIRST_EDGE = 9
DISPATCH_LAST_EDGE = 14

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")
NAMES = ["value_write_latency_min", "value_write_latency_max", "value_write_latency_samples",
         "dispatch_latency_min", "dispatch_latency_max", "dispatch_latency_samples"]


def result(ok, item, figure, bound):
    print("%-4s  %-46s %-44s bound %s" % ("PASS" if ok else "FAIL", item, figure, bound))
    return ok


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: latency.py LOG [RUN]")
    path = sys.argv[1]
    run = sys.argv[2] if len(sys.argv) == 3 else "workload"
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        result(False, "%s run" % run, "%s: %s" % (path, error.strerror), "log present")
        print("END")
        sys.exit(1)

    figures = {}
    for line in lines:
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))

    # The simulator's own report lines start with a dash and follow the bench's verdict.
    bench = [line for line in lines if not line.startswith("- ")]
    ok = result(bool(bench) and bench[-1].strip() == "BENCH PASS", "%s run" % run,
                bench[-1].strip() if bench else "empty log", "BENCH PASS")

    missing = [name for name in NAMES if name not in figures]
    if missing:
        ok = result(False, "%s latency figures" % run, "not printed by the testbench: " + " ".join(missing),
                    "FIGURE lines present")
    else:
        samples = figures["value_write_latency_samples"]
        low = figures["value_write_latency_min"]
        high = figures["value_write_latency_max"]
        ok = result(samples > 0 and low == VALUE_WRITE_EDGE and high == VALUE_WRITE_EDGE,
                    "%s value-write latency" % run, "edges %g to %g over %d value writes" % (low, high, samples),
                    "exactly %d" % VALUE_WRITE_EDGE) and ok
        samples = figures["dispatch_latency_samples"]
        low = figures["dispatch_latency_min"]
        high = figures["dispatch_latency_max"]
        ok = result(samples > 0 and low >= DISPATCH_FIRST_EDGE and high <= DISPATCH_LAST_EDGE,
                    "%s dispatch latency without contention" % run,
                    "edges %g to %g over %d dispatches" % (low, high, samples),
                    "%d to %d" % (DISPATCH_FIRST_EDGE, DISPATCH_LAST_EDGE)) and ok
    print("END")
    sys.exit(0 if ok else 1)


main()
