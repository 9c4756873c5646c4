# -----------------------------------------------------------------------------
# test_models.py
# Hand cell models of the scan shift against the kit Liberty
# -----------------------------------------------------------------------------

import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "scan_shift"))

import scan_shift

MODELS = scan_shift.HAND_MODELS_DIR
SEQUENTIAL = {threshold: sorted(scan_shift.FLOW_HOME.glob(
    f"platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{threshold}_TT_nldm_*.lib*"))
    for threshold in scan_shift.THRESHOLDS.values()}
SUFFIX = {threshold: suffix for suffix, threshold in scan_shift.THRESHOLDS.items()}


def liberty(threshold):
    files = SEQUENTIAL[threshold]
    if not files:
        pytest.fail(f"no {threshold} sequential Liberty file under {scan_shift.FLOW_HOME}")
    return files[-1]


def cells_of(threshold, prefix):
    text = liberty(threshold).read_text()
    return re.findall(rf"cell \(({prefix}x\w+_ASAP7_75t_\w+)\)", text)


# The Liberty model stays as gold, the hand model takes the kit name. A flop
# is compared clock by clock after its first load, a latch through
# clk2fflogic from a zero state, where both models mean the same output.
def prove(cell, threshold, tmp_path, models=MODELS):
    wrapper = tmp_path / "wrapper.v"
    scan_shift.hand_wrappers({cell: True}, wrapper)
    sources = [wrapper] + sorted(models.glob("*.v"))
    commands = [
        f"read_liberty -ignore_miss_func {liberty(threshold)}",
        f"rename {cell} gold",
        "read_verilog " + " ".join(str(source) for source in sources),
        "proc",
        f"miter -equiv -flatten -make_assert gold {cell} miter",
        "hierarchy -top miter",
    ]
    if scan_shift.LOCKUP_LATCH.match(cell):
        commands += ["clk2fflogic", "sat -verify -prove-asserts -seq 12 -set-init-zero miter"]
    else:
        commands += ["sat -verify -prove-asserts -seq 6 -prove-skip 1 -set-init-zero miter"]
    script = tmp_path / "prove.ys"
    script.write_text("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    return result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("threshold", list(SUFFIX))
@pytest.mark.parametrize("prefix", ["SDFH", "DLL"])
def test_hand_model_matches_liberty(prefix, threshold, tmp_path):
    cells = cells_of(threshold, prefix)
    assert cells
    for cell in cells:
        proven, log = prove(cell, threshold, tmp_path)
        assert proven, f"{cell}: {log[-2000:]}"


@pytest.mark.parametrize("cell, model, right, wrong", [
    ("SDFHx1_ASAP7_75t_R", "scan_flop.v", "SE ? SI : D", "SE ? D : SI"),
    ("DLLx1_ASAP7_75t_R", "lockup_latch.v", "if (!CLK)", "if (CLK)"),
])
def test_wrong_model_is_caught(cell, model, right, wrong, tmp_path):
    broken = tmp_path / "models"
    broken.mkdir()
    for source in MODELS.glob("*.v"):
        text = source.read_text()
        if source.name == model:
            assert right in text
            text = text.replace(right, wrong)
        (broken / source.name).write_text(text)
    proven, log = prove(cell, "RVT", tmp_path, broken)
    assert not proven
    assert "proof did fail" in log


# Liberty states the clock gate as a table that read_liberty leaves out, so
# the table itself is checked against the function of the hand model.
@pytest.mark.parametrize("threshold", list(SUFFIX))
def test_clock_gate_table(threshold):
    text = liberty(threshold).read_text()
    cells = re.findall(r"cell \((ICGx\w+)\)(.*?)\n  cell \(", text, re.S)
    assert cells
    for name, body in cells:
        table = re.search(r'statetable \("CLK ENA SE", "IQ"\).*?table : "(.*?)"', body, re.S)
        assert table, name
        rows = [row.replace("\\", "").split() for row in table.group(1).split(",")]
        for row in rows:
            clock, enable, test_enable, _, _, _, state = row
            if clock == "L":
                assert state == ("H" if "H" in (enable, test_enable) else "L"), name
            else:
                assert state == "N", name
        assert 'state_function : "CLK & IQ"' in body, name
