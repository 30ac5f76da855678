"""The commit latency probe's summary: only commits on an idle pipeline count, and no such
commit is a failure."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "tests" / "latency" / "summary.py"


def summary(text):
    return subprocess.run([sys.executable, str(SCRIPT)], input=text, capture_output=True, text=True)


def test_idle_commits_by_period_and_clear():
    result = summary(
        "COMMIT_LATENCY hclk_cycles=22 clear=0 core_wait_cycles=1 period_ps=909\n"
        "COMMIT_LATENCY hclk_cycles=23 clear=0 core_wait_cycles=1 period_ps=909\n"
        "COMMIT_LATENCY hclk_cycles=251 clear=0 core_wait_cycles=628 period_ps=909\n"
        "COMMIT_LATENCY hclk_cycles=375 clear=1 core_wait_cycles=1 period_ps=909\n"
        "COMMIT_LATENCY hclk_cycles=21 clear=0 core_wait_cycles=1 period_ps=833\n")
    assert result.returncode == 0
    rows = result.stdout.splitlines()
    assert rows[0] == "period_ps clear commits hclk_cycles_min hclk_cycles_max"
    assert "909 0 2 22 23" in rows
    assert "909 1 1 375 375" in rows
    assert "833 0 1 21 21" in rows
    assert not any(row.startswith("909 0 3") for row in rows)


def test_no_idle_commit_fails():
    result = summary("COMMIT_LATENCY hclk_cycles=251 clear=0 core_wait_cycles=628 period_ps=909\n"
                     "BENCH PASS\n")
    assert result.returncode == 1
    assert "no commit on an idle pipeline" in result.stderr
