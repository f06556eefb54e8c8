import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_floorplan.py"

# SIZES, in um
ROWS = 363
ROW_HEIGHT = 0.27
SITE = 0.054
MARGIN = 2.16
CORE_WIDTH = 110.16
SRAM_WIDTH = 16.72
STRIP = 17.0

CONFIG = "export MAX_ROUTING_LAYER = M6\nexport MACRO_ROWS_HALO_X = 2\nexport MACRO_ROWS_HALO_Y = 2\n"


def dbu(value):
    return int(round(value * 1000))


def slice_def(turned=None, pin_side=None, keep_out=True, split_synchronizer=False):
    """Four SRAMs in two R0/MY pairs and one chain per clock. The core chain
    holds a two-stage synchronizer from the front-end domain."""
    west = MARGIN + STRIP
    east = MARGIN + CORE_WIDTH - STRIP - 2 * SRAM_WIDTH
    banks = [("bank0", west, "N"), ("bank1", west + SRAM_WIDTH, "FN"),
             ("bank2", east, "N"), ("bank3", east + SRAM_WIDTH, "FN")]
    flops = [("core_a", 60.0), ("core_b", 61.0), ("front_a", 62.0), ("front_b", 63.0),
             ("sync_1", 64.0), ("sync_2", 65.0)]
    die_x = 2 * MARGIN + CORE_WIDTH
    die_y = 2 * MARGIN + ROWS * ROW_HEIGHT
    lines = ["VERSION 5.8 ;", "DESIGN mpd_slice ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (dbu(die_x), dbu(die_y))]
    halo = 2.0
    pairs = [(west - halo, west + 2 * SRAM_WIDTH + halo), (east - halo, east + 2 * SRAM_WIDTH + halo)]
    for row in range(ROWS):
        y = MARGIN + row * ROW_HEIGHT
        spans = [(MARGIN, MARGIN + CORE_WIDTH)]
        if y < MARGIN + 84.0 + halo:
            spans = [(MARGIN, pairs[0][0]), (pairs[0][1], pairs[1][0]), (pairs[1][1], MARGIN + CORE_WIDTH)]
        for number, (start, stop) in enumerate(spans):
            first = MARGIN + SITE * int((start - MARGIN) / SITE + 0.999)
            count = int((stop - first) / SITE)
            lines.append("ROW ROW_%d_%d asap7sc7p5t %d %d N DO %d BY 1 STEP 54 0 ;"
                         % (row, number, dbu(first), dbu(y), count))
    lines.append("COMPONENTS %d ;" % (len(banks) + len(flops)))
    for name, x, orient in banks:
        if name == turned:
            orient = "S"
        lines.append("    - %s fakeram_256x128 + FIXED ( %d %d ) %s ;" % (name, dbu(x), dbu(MARGIN), orient))
    for name, x in flops:
        lines.append("    - %s SDFHx1_ASAP7_75t_R + PLACED ( %d %d ) N ;" % (name, dbu(x), dbu(95.0)))
    lines.append("END COMPONENTS")
    if keep_out:
        lines.append("BLOCKAGES 2 ;")
        for start, stop in pairs:
            lines.append("    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;"
                         % (dbu(start), dbu(MARGIN - halo), dbu(stop), dbu(MARGIN + 84.0 + halo)))
        lines.append("END BLOCKAGES")
    ports = [("clk", "INPUT", die_x / 2, die_y), ("fe_clk", "INPUT", 57.0, 0.0),
             ("scan_in[0]", "INPUT", 40.0, die_y), ("scan_out[0]", "OUTPUT", 41.0, die_y),
             ("scan_in[1]", "INPUT", 42.0, die_y), ("scan_out[1]", "OUTPUT", 43.0, die_y)]
    if pin_side == "fe_clk north":
        ports[1] = ("fe_clk", "INPUT", 57.0, die_y)
    lines.append("PINS %d ;" % (len(ports) + 2))
    for name, direction, x, y in ports:
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL\n      + PORT\n"
                     "        + LAYER M5 ( -12 0 ) ( 12 48 )\n      + PLACED ( %d %d ) N ;"
                     % (name, name, direction, dbu(x), dbu(y)))
    for supply in ("VDD", "VSS"):
        lines.append("    - %s + NET %s + SPECIAL + DIRECTION INOUT + USE POWER\n      + PORT\n"
                     "        + LAYER M6 ( -500 -144 ) ( 500 144 )\n      + FIXED ( %d 10000 ) N ;"
                     % (supply, supply, dbu(die_x / 2)))
    lines.append("END PINS")
    nets = [("clk", "( PIN clk ) ( core_a CLK ) ( core_b CLK ) ( sync_1 CLK ) ( sync_2 CLK )"),
            ("fe_clk", "( PIN fe_clk ) ( front_a CLK ) ( front_b CLK )"),
            ("scan_in[0]", "( PIN scan_in[0] ) ( core_a SI )"),
            ("link_0", "( core_a QN ) ( sync_1 SI )"),
            ("sync_middle", "( sync_1 QN ) ( sync_2 D ) ( sync_2 SI )"),
            ("link_2", "( sync_2 QN ) ( core_b SI )"),
            ("scan_out[0]", "( PIN scan_out[0] ) ( core_b QN )"),
            ("scan_in[1]", "( PIN scan_in[1] ) ( front_a SI )"),
            ("link_1", "( front_a QN ) ( front_b SI ) ( sync_1 D )"),
            ("scan_out[1]", "( PIN scan_out[1] ) ( front_b QN )")]
    if split_synchronizer:
        nets[4] = ("sync_middle", "( sync_1 QN ) ( sync_2 D ) ( core_b SI )")
        nets[5] = ("link_2", "( core_b QN ) ( sync_2 SI )")
        nets[6] = ("scan_out[0]", "( PIN scan_out[0] ) ( sync_2 QN )")
    lines.append("NETS %d ;" % len(nets))
    for name, terminals in nets:
        lines.append("    - %s %s + USE SIGNAL ;" % (name, terminals))
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text):
    layout = tmp_path / "slice.def"
    layout.write_text(text)
    config = tmp_path / "config.mk"
    config.write_text(CONFIG)
    return subprocess.run([sys.executable, str(CHECK), "--def", str(layout), "--config", str(config)],
                          capture_output=True, text=True)


def test_slice_as_drawn_passes(tmp_path):
    result = run_check(tmp_path, slice_def())
    assert result.returncode == 0, result.stdout
    assert "chain 0 on clk: 4 flops" in result.stdout
    assert "chain 1 on fe_clk: 2 flops" in result.stdout


def test_turned_macro_fails(tmp_path):
    result = run_check(tmp_path, slice_def(turned="bank1"))
    assert result.returncode == 1
    assert "bank1 turned to S" in result.stdout


def test_missing_keep_out_fails(tmp_path):
    result = run_check(tmp_path, slice_def(keep_out=False))
    assert result.returncode == 1
    assert "no placement blockage covers bank0" in result.stdout


def test_split_synchronizer_fails(tmp_path):
    result = run_check(tmp_path, slice_def(split_synchronizer=True))
    assert result.returncode == 1
    assert "chain 0 leaves 1 synchronizer first stages for another flop" in result.stdout


def test_pin_on_wrong_edge_fails(tmp_path):
    result = run_check(tmp_path, slice_def(pin_side="fe_clk north"))
    assert result.returncode == 1
    assert "pin fe_clk is not on the south edge" in result.stdout


@pytest.mark.parametrize("broken", ["link_0", "link_1"])
def test_broken_chain_fails(tmp_path, broken):
    text = "\n".join(line for line in slice_def().splitlines() if f"- {broken} " not in line) + "\n"
    text = text.replace("NETS 10 ;", "NETS 9 ;")
    result = run_check(tmp_path, text)
    assert result.returncode == 1
    assert "does not run from scan_in" in result.stdout
