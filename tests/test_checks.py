"""Netlist and Vt mix check tests"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FAULTS = ROOT / "tests" / "faults"
CHECK_NETLIST = ROOT / "scripts" / "check_netlist.py"
CHECK_VT = ROOT / "scripts" / "check_vt.py"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(script)] + [str(a) for a in arguments],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    print(result.stdout)
    return result


def flat_netlist(cells):
    lines = ["module block (clock);", "  input clock;"]
    for index, master in enumerate(cells):
        lines.append(f"  {master} u_cell{index} (.A(clock));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Withdrawn macro

def test_withdrawn_macro_fails():
    result = run(CHECK_NETLIST, FAULTS / "withdrawn_macro.v")
    assert result.returncode == 1
    assert "line 18 names fakeram_256x128" in result.stdout
    assert "FAIL" in result.stdout.splitlines()[-1]


def test_current_macro_passes(tmp_path):
    netlist = tmp_path / "member_bank.v"
    netlist.write_text((FAULTS / "withdrawn_macro.v").read_text().replace("fakeram_256x128", "fakeram_256x64"))
    result = run(CHECK_NETLIST, netlist, "--macros", 2)
    assert result.returncode == 0
    assert "fakeram_256x64                2" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS")


def test_macro_count_mismatch_fails(tmp_path):
    netlist = tmp_path / "member_bank.v"
    netlist.write_text((FAULTS / "withdrawn_macro.v").read_text().replace("fakeram_256x128", "fakeram_256x64"))
    result = run(CHECK_NETLIST, netlist, "--macros", 10)
    assert result.returncode == 1
    assert "2 macros, expected 10" in result.stdout


def test_library_list_naming_withdrawn_macro_fails(tmp_path):
    good = tmp_path / "good.list"
    good.write_text("lef/fakeram_256x64.lef\nlef/fakeregfile_128x64.lef\n")
    bad = tmp_path / "bad.list"
    bad.write_text("lef/fakeram_256x64.lef\nlef/fakeram_256x128.lef\n")
    assert run(CHECK_NETLIST, good).returncode == 0
    result = run(CHECK_NETLIST, good, bad)
    assert result.returncode == 1
    assert "1 of 2 files failed" in result.stdout


def test_def_macros_counted(tmp_path):
    design = tmp_path / "block.def"
    design.write_text("VERSION 5.8 ;\nDESIGN block ;\nCOMPONENTS 3 ;\n"
                      "- u_ram fakeram_256x64 + FIXED ( 0 0 ) N ;\n"
                      "- u_inv INVx1_ASAP7_75t_R + PLACED ( 10 10 ) N ;\n"
                      "- u_rf fakeregfile_128x64\n  + FIXED ( 20 20 ) N ;\n"
                      "END COMPONENTS\nEND DESIGN\n")
    result = run(CHECK_NETLIST, design, "--macros", 2)
    assert result.returncode == 0
    assert "design block" in result.stdout
    assert "standard cells                  1" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run(CHECK_NETLIST, tmp_path / "absent.v")
    assert result.returncode == 1


# Threshold voltage mix

def test_slvt_heavy_fails():
    result = run(CHECK_VT, FAULTS / "slvt_heavy.v")
    assert result.returncode == 1
    assert "40.0 %" in result.stdout
    assert "standard cells counted           10" in result.stdout
    assert "fill, tap and decap cells         4" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("FAIL")


def test_slvt_heavy_passes_with_higher_limit():
    result = run(CHECK_VT, FAULTS / "slvt_heavy.v", "--slvt-limit", 40)
    assert result.returncode == 0


def test_slvt_at_limit_passes(tmp_path):
    netlist = tmp_path / "block.v"
    netlist.write_text(flat_netlist(["INVx1_ASAP7_75t_SL"] * 8 + ["INVx1_ASAP7_75t_L"] * 17
                                    + ["FILLERxp5_ASAP7_75t_SL"] * 5))
    result = run(CHECK_VT, netlist)
    assert result.returncode == 0
    assert "32.0 %" in result.stdout


def test_slvt_above_limit_fails(tmp_path):
    netlist = tmp_path / "block.v"
    netlist.write_text(flat_netlist(["INVx1_ASAP7_75t_SL"] * 9 + ["INVx1_ASAP7_75t_R"] * 16
                                    + ["TAPCELL_ASAP7_75t_R"] * 20))
    result = run(CHECK_VT, netlist)
    assert result.returncode == 1
    assert "36.0 %" in result.stdout


def test_no_cells_fails(tmp_path):
    netlist = tmp_path / "block.v"
    netlist.write_text(flat_netlist(["fakeram_256x64"]))
    result = run(CHECK_VT, netlist)
    assert result.returncode == 1
    assert "no standard cells" in result.stdout
