import sys

from clock_arrivals import CORNERS, fail, read_corners

# LIMITS
SKEW_LIMIT_PS = {"core_clk": 80.0, "fab_clk": 80.0}
INSERTION_LIMIT_PS = {"core_clk": 350.0}
CLOCKS = ["core_clk", "fab_clk", "tod_clk", "apb_clk"]


def main():
    folder = sys.argv[1] if len(sys.argv) == 2 else fail("usage: clock_tree.py TIMING_FOLDER")
    corners = read_corners(folder)

    # SKEW AND INSERTION
    # Skew is the spread of the rising edge over all the clock's register and memory pins, and
    # insertion is its latest arrival, both without derates.
    failures = []
    print(f"{'clock':9s} {'corner':6s} {'sinks':>6s} {'earliest':>9s} {'latest':>9s} {'skew':>7s}  ps")
    for clock in CLOCKS:
        for corner in CORNERS:
            sinks = corners[corner].get(clock)
            if not sinks:
                fail(f"no sinks of {clock} at {corner}")
            arrivals = [late for kind, late, early, pin in sinks]
            skew = max(arrivals) - min(arrivals)
            insertion = max(arrivals)
            print(f"{clock:9s} {corner:6s} {len(arrivals):6d} {min(arrivals):9.1f} {insertion:9.1f} {skew:7.1f}")
            print(f"FIGURE clock_skew_ps_{clock}_{corner} {skew:.1f}")
            print(f"FIGURE clock_insertion_ps_{clock}_{corner} {insertion:.1f}")
            if skew > SKEW_LIMIT_PS.get(clock, float("inf")):
                failures.append(f"{clock} skew {skew:.1f} ps at {corner}, limit {SKEW_LIMIT_PS[clock]:.0f}")
            if insertion > INSERTION_LIMIT_PS.get(clock, float("inf")):
                failures.append(f"{clock} insertion {insertion:.1f} ps at {corner}, limit {INSERTION_LIMIT_PS[clock]:.0f}")

    if failures:
        print(f"FAIL clock_tree: {'; '.join(failures)}")
        sys.exit(1)
    print("PASS clock_tree: core_clk and fab_clk skew within 80 ps and core_clk insertion within 350 ps at SS, TT and FF")


if __name__ == "__main__":
    main()
