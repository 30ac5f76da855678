"""The register map testbench, run on copies of the RTL with one fault each."""

import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

# file, line as in the RTL, line put in its place, what the testbench must report
FAULTS = {
    "gain_phase1_reset": (
        "rtl/top/ahb_registers.v",
        "            gain_phase1 <= 10'd0;\n",
        "",
        "REGISTER FAIL: WB_GAIN_A",
    ),
    "window_word_8_width": (
        "rtl/top/engine_window.v",
        "(g == 8) ? 15 :",
        "(g == 8) ? 14 :",
        "REGISTER FAIL: engine 0 word 8",
    ),
}


def run_bench(work):
    files = (work / "rtl" / "files_tld.f").read_text().split()
    models = sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.v"))
    binary = work / "register_map.vvp"
    compile_result = subprocess.run(
        ["iverilog", "-g2012", "-s", "register_map", "-o", str(binary)]
        + [str(work / name) for name in files]
        + models + [str(ROOT / "tests" / "registers" / "register_map.sv")],
        capture_output=True, text=True)
    assert compile_result.returncode == 0, compile_result.stdout + compile_result.stderr
    return subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_fault_is_reported(tmp_path, fault):
    file_name, old, new, report = FAULTS[fault]
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    source = tmp_path / file_name
    text = source.read_text()
    assert text.count(old) == 1, f"{file_name} no longer holds the line this fault edits"
    source.write_text(text.replace(old, new))

    result = run_bench(tmp_path)
    output = result.stdout + result.stderr
    assert result.returncode != 0, output[-2000:]
    assert report in output, output[-2000:]
    assert "REGISTER PASS" not in output
