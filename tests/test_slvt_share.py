"""The SLVT share script passes a design under the cap and fails one over it."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "slvt_share.py"


def write_def(path, masters):
    lines = ["VERSION 5.8 ;", "DESIGN x ;", f"COMPONENTS {len(masters)} ;"]
    for index, master in enumerate(masters):
        lines.append(f"    - u{index} {master} + PLACED ( 0 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(slice_def, top_def):
    return subprocess.run([sys.executable, str(SCRIPT), "--slice", str(slice_def), "--top", str(top_def)],
                          capture_output=True, text=True)


def test_under_cap_passes(tmp_path):
    write_def(tmp_path / "slice.def", ["INVx1_ASAP7_75t_R"] * 9 + ["INVx1_ASAP7_75t_SL", "TAPCELL_ASAP7_75t_R"])
    write_def(tmp_path / "top.def", ["BUFx2_ASAP7_75t_L"] * 4 + ["mpd_slice"] * 8)
    result = run(tmp_path / "slice.def", tmp_path / "top.def")
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def test_over_cap_fails(tmp_path):
    write_def(tmp_path / "slice.def", ["INVx1_ASAP7_75t_SL"] * 4 + ["INVx1_ASAP7_75t_R"] * 6)
    write_def(tmp_path / "top.def", ["BUFx2_ASAP7_75t_R"] * 4 + ["mpd_slice"] * 8)
    result = run(tmp_path / "slice.def", tmp_path / "top.def")
    assert result.returncode == 1
    assert "OVER" in result.stdout


def test_missing_slices_fails(tmp_path):
    write_def(tmp_path / "slice.def", ["INVx1_ASAP7_75t_R"])
    write_def(tmp_path / "top.def", ["BUFx2_ASAP7_75t_R"])
    assert run(tmp_path / "slice.def", tmp_path / "top.def").returncode == 1
