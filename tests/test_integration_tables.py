"""flow/integration_tables.py on the small inputs of tests/cases/integration_tables."""
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "integration_tables"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def build(tmp_path, lib_text=None):
    views, timing = tmp_path / "views", tmp_path / "timing"
    views.mkdir()
    for corner in CORNERS:
        lib = lib_text if lib_text is not None else (CASE / "model.lib").read_text()
        (views / f"damavand_ris_{corner}.lib").write_text(lib)
        shutil.copy(CASE / "view.sdc", views / f"damavand_ris_func_{corner}.sdc")
        shutil.copy(CASE / "sdc_slacks.txt", views / f"sdc_slacks_{corner}.txt")
        (timing / corner).mkdir(parents=True)
        shutil.copy(CASE / "sta.tsv", timing / corner / "sta.tsv")
    shutil.copy(CASE / "audit.tsv", timing / CORNERS[0] / "audit.tsv")
    return subprocess.run([sys.executable, str(ROOT / "flow" / "integration_tables.py"),
                           str(views), str(timing)], capture_output=True, text=True)


def test_figures(tmp_path):
    run = build(tmp_path)
    assert run.returncode == 0, run.stderr
    lines = run.stdout.splitlines()
    assert "ss_100C_1v60   clk_core  3.000 to 4.100          3.567  3.600 to 4.100" in lines
    assert "ff_n40C_1v95   pclk      0.900 to 0.950          0.925  0.900 to 0.950" in lines
    assert "tt_025C_1v80   4.000, 3.500 ns        1.000, 0.800 ns" in lines
    rows = {l.split("  ")[0]: l.split()[-3:] for l in lines if "(" in l and "  " in l}
    assert rows["front-end input setup (fe_wdata[122])"] == ["-1.000", "-0.567", "-0.433"]
    assert rows["scheduler clock-to-output (sch_cmd[21])"] == ["5.100", "9.633", "-4.533"]
    assert rows["APB input setup (apb_paddr[10])"] == ["1.200", "1.800", "-0.600"]
    assert rows["APB clock-to-output (apb_prdata[27])"] == ["2.200", "4.800", "-2.600"]
    assert "ss_100C_1v60   fe_wdata[122]   setup    3.5000    3.5000     +0.0000" in lines
    assert "ff_n40C_1v95   apb_prdata[27]  hold     0.9500    0.9000     +0.0500" in lines
    tree = {l.split("  ")[0]: l.split()[-3:] for l in lines if l.startswith("clk_core to")}
    assert tree["clk_core to port registers, earliest"] == ["2.000", "3.600", "-1.600"]
    assert tree["clk_core to port registers, latest"] == ["4.000", "4.100", "-0.100"]


def test_missing_arc_fails(tmp_path):
    lib = (CASE / "model.lib").read_text().replace("setup_rising", "hold_rising", 1)
    run = build(tmp_path, lib)
    assert run.returncode != 0
    assert "setup arc of ('fe_wdata[122]', 'setup_rising')" in run.stderr


def test_unparsed_slack_line_fails(tmp_path):
    run = build(tmp_path)
    assert run.returncode == 0, run.stderr
    (tmp_path / "views" / "sdc_slacks_tt_025C_1v80.txt").write_text("slack fe_wdata[122] max\n")
    rerun = subprocess.run([sys.executable, str(ROOT / "flow" / "integration_tables.py"),
                            str(tmp_path / "views"), str(tmp_path / "timing")],
                           capture_output=True, text=True)
    assert rerun.returncode != 0
    assert "unparsed line in sdc_slacks_tt_025C_1v80.txt" in rerun.stderr


def test_update_replaces_blocks(tmp_path):
    run = build(tmp_path)
    assert run.returncode == 0, run.stderr
    names = ("clocks", "arrivals", "sdc", "models")
    rst = tmp_path / "notes.rst"
    rst.write_text("".join(f"Text.\n\n.. table {n}\n\nold\n.. end {n}\n\n" for n in names))
    args = [sys.executable, str(ROOT / "flow" / "integration_tables.py"), "--update", str(rst),
            str(tmp_path / "views"), str(tmp_path / "timing")]
    assert subprocess.run(args, capture_output=True, text=True).returncode == 0
    text = rst.read_text()
    assert "\nold\n" not in text and text.count("Text.") == 4
    assert "tt_025C_1v80   4.000, 3.500 ns        1.000, 0.800 ns" in text
    rst.write_text(text.replace(".. end sdc", ".. stop sdc"))
    failed = subprocess.run(args, capture_output=True, text=True)
    assert failed.returncode != 0 and "block sdc" in failed.stderr
