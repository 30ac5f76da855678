"""Sum up the commit latency probe's lines: hclk cycles from the data phase of the
CTRL.COMMIT write to PENDING falling, for commits that the core started at once, by
clk_core period and CLEAR. Reads the probe's logs on standard input."""

import re
import sys

LINE = re.compile(r"COMMIT_LATENCY hclk_cycles=(\d+) clear=(\d) core_wait_cycles=(\d+) period_ps=(\d+)")


def summarize(lines):
    groups = {}
    for line in lines:
        match = LINE.search(line)
        if not match:
            continue
        cycles, clear, wait, period = (int(value) for value in match.groups())
        if wait != 1:
            continue
        groups.setdefault((period, clear), []).append(cycles)
    return groups


def main():
    groups = summarize(sys.stdin)
    if not groups:
        print("commit-latency: no commit on an idle pipeline was seen", file=sys.stderr)
        return 1
    print("period_ps clear commits hclk_cycles_min hclk_cycles_max")
    for (period, clear), cycles in sorted(groups.items(), reverse=True):
        print(f"{period} {clear} {len(cycles)} {min(cycles)} {max(cycles)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
