# ============================================================================
# test_vt_census.py
# Census script against good and bad netlists
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "vt_census.py"
CASES = ROOT / "tests" / "cases" / "vt_census"


def census(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)


def test_clean_netlist_passes():
    result = census("--netlist", str(CASES / "clean.v"))
    assert result.returncode == 0
    assert "LVT       1 ( 50.0%)" in result.stdout


def test_slvt_cell_fails():
    result = census("--netlist", str(CASES / "slvt_cell.v"))
    assert result.returncode == 1
    assert "SLVT       1" in result.stdout


def test_missing_file_fails():
    result = census("--netlist", str(CASES / "absent.v"))
    assert result.returncode == 1


# Top cell with its own cells, an array of two, and three copies of a block
def hierarchy_gds(path, block_cell="INVx1_ASAP7_75t_L"):
    import klayout.db as db

    layout = db.Layout()
    top = layout.create_cell("census_top")
    block = layout.create_cell("census_block")
    cells = {name: layout.create_cell(name) for name in
             ("INVx1_ASAP7_75t_R", "NAND2xp33_ASAP7_75t_L", "TAPCELL_ASAP7_75t_R", block_cell)}
    origin = db.Trans()
    top.insert(db.CellInstArray(cells["INVx1_ASAP7_75t_R"].cell_index(), origin))
    top.insert(db.CellInstArray(cells["NAND2xp33_ASAP7_75t_L"].cell_index(), origin,
                                db.Vector(100, 0), db.Vector(0, 100), 2, 1))
    top.insert(db.CellInstArray(cells["TAPCELL_ASAP7_75t_R"].cell_index(), origin))
    block.insert(db.CellInstArray(cells["INVx1_ASAP7_75t_R"].cell_index(), origin))
    block.insert(db.CellInstArray(cells[block_cell].cell_index(), origin))
    for step in range(3):
        top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Vector(1000 * step, 0))))
    layout.write(str(path))
    return path


def test_block_counted_apart(tmp_path):
    gds = hierarchy_gds(tmp_path / "top.gds")
    result = census("--netlist", str(CASES / "with_block.v"), "--gds", str(gds),
                    "--block", "census_block", "--block", "census_block_absent")
    assert "gds own (top cell census_top)" in result.stdout
    assert "      3 cells  RVT       1 ( 33.3%)  LVT       2 ( 66.7%)" in result.stdout
    assert "census_block, each of 3" in result.stdout
    assert "netlist: 3 instances of census_block" in result.stdout
    assert "netlist: 0 instances of census_block_absent" in result.stdout
    assert "no instance of census_block_absent" in result.stdout
    assert result.returncode == 1


def test_slvt_in_block_fails(tmp_path):
    gds = hierarchy_gds(tmp_path / "top.gds", block_cell="INVx1_ASAP7_75t_SL")
    result = census("--netlist", str(CASES / "with_block.v"), "--gds", str(gds), "--block", "census_block")
    assert "census_block, each of 3" in result.stdout
    assert "SLVT       1 ( 50.0%)" in result.stdout
    assert "VT CENSUS FAIL" in result.stdout
    assert result.returncode == 1


def test_clean_hierarchy_passes(tmp_path):
    gds = hierarchy_gds(tmp_path / "top.gds")
    result = census("--netlist", str(CASES / "with_block.v"), "--gds", str(gds), "--block", "census_block")
    assert "netlist own                  :       3 cells" in result.stdout
    assert "VT CENSUS PASS" in result.stdout
    assert result.returncode == 0


def test_partition_copies_follow_the_level(tmp_path):
    netlist = tmp_path / "top.v"
    netlist.write_text((CASES / "with_block.v").read_text().replace("census_block", "fcu_partition"))
    for level, expected in (("fcu_top", 6), ("fcu8_top", 8)):
        result = census("--netlist", str(netlist), "--level", level, "--block", "fcu_partition")
        assert f"{level} netlist: 3 instances of fcu_partition, {expected} expected" in result.stdout
        assert "VT CENSUS FAIL" in result.stdout
        assert result.returncode == 1
