import sys

from clock_arrivals import CORNERS, fail, read_corners

LIMIT_PS = 20.0


def main():
    folder = sys.argv[1] if len(sys.argv) == 2 else fail("usage: east_spread.py TIMING_FOLDER")
    corners = read_corners(folder)

    # SPREAD ABOUT THE MEAN
    # The early and late arrivals are judged alike, and the worse counts.
    worst = 0.0
    for corner in CORNERS:
        east = [sink for sink in corners[corner].get("core_clk", []) if sink[0] == "east"]
        if not east:
            fail(f"no east port registers on core_clk at {corner}")
        spread = 0.0
        for index, label in ((1, "late"), (2, "early")):
            arrivals = [sink[index] for sink in east]
            mean = sum(arrivals) / len(arrivals)
            farthest = max(east, key=lambda sink: abs(sink[index] - mean))
            offset = abs(farthest[index] - mean)
            print(f"{corner} {label:5s} {len(east)} registers, mean {mean:.1f} ps, farthest {offset:.1f} ps off at {farthest[3]}")
            spread = max(spread, offset)
        print(f"FIGURE east_spread_ps_{corner} {spread:.1f}")
        worst = max(worst, spread)

    verdict = "PASS" if worst <= LIMIT_PS else "FAIL"
    print(f"{verdict} east_spread: east port registers within {worst:.1f} ps of their mean clock arrival, limit {LIMIT_PS:.0f} ps")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
