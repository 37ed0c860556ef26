#!/usr/bin/env python3
# ============================================================================
# plant_faults.py : broken copies of the views for the view checks
# ============================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

from check_views import allowed_ports

# Fault, the file it breaks, and the check that must then fail
FAULTS = [
    ("br1_valid moved to the east edge", "tdic.lef", "lef: pins on their edges"),
    ("scan_out[3] pin dropped", "tdic.lef", "lef: every RTL port has a pin"),
    ("VSS made a signal pin", "tdic.lef", "lef: VSS is a ground pin"),
    ("TopMetal2 obstruction", "tdic.lef", "lef: obstructions on Metal1 to TopMetal1"),
    ("GDS truncated", "tdic.gds", "gds: equal to the flow's final GDS"),
    ("fast SPEF left nominal", "tdic_fast.spef", "spef: fast capacitance x 0.88"),
    ("netlist port dropped", "tdic.v", "netlist: ports equal the RTL's"),
    ("scan_clk not a clock", "check/liberty.txt", "liberty: tdic_func_hr_fast clock pins"),
    ("br0_valid without arcs", "check/liberty.txt", "liberty: tdic_func_fr_slow has an arc at every port"),
    ("AHB input timed on clk_fr", "check/liberty.txt", "liberty: tdic_func_fr_typ branch and output ports"),
    ("driver kept in a view", "logs/view_func_fr_fast.log", "views: tdic_func_fr_fast from one corner"),
    ("slow libraries in a typical view", "logs/view_func_hr_typ.log", "views: tdic_func_hr_typ from one corner"),
    ("unannotated net", "logs/block_func_hr.log", "spef: every loaded net of the netlist annotated (block_func_hr.log)"),
    ("SPEF name not in the netlist", "logs/block_scan_shift.log", "spef: read without a warning"),
    ("sign-off procedures sourced by the block SDC", "tdic_func_hr.sdc", "sdc: tdic_func_hr.sdc stands alone"),
    ("input delay changed", "check/block_func_fr.sdc", "sdc: tdic_func_fr.sdc gives the sign-off constraints"),
    ("fast view written with the slow libraries loaded too", "check/view_func_fr_fast.txt",
     "flat: tdic_func_fr_fast port timing"),
    ("ahb_hresp without its hclk arc", "check/liberty.txt",
     "liberty: tdic_func_hr_slow AHB outputs clocked from the rising edge of hclk"),
    ("scan_in[5] without its setup arc", "check/liberty.txt",
     "liberty: tdic_scan_shift_fast scan chains timed on the rising edge of scan_clk"),
    ("scan_out[2] without its clock-to-output arc", "check/liberty.txt",
     "liberty: tdic_scan_capture_slow scan chains timed on the rising edge of scan_clk"),
    ("fast scan view written with the slow libraries loaded too", "check/view_scan_shift_fast.txt",
     "flat: tdic_scan_shift_fast port timing"),
]

# Faults that only a configuration with a registered ahb_hresp can show
RESPONSE_FAULTS = {"ahb_hresp without its hclk arc"}


def break_file(name, path):
    text = path.read_text(errors="replace") if path.suffix not in (".gds", ".spef") else None
    if name == "br1_valid moved to the east edge":
        pin = re.search(r"  PIN br1_valid\n.*?  END br1_valid\n", text, re.S).group(0)
        width = re.search(r"SIZE ([\d.]+) BY", text).group(1)
        moved = re.sub(r"RECT\s+[\d.]+ ([\d.]+) [\d.]+ ([\d.]+)",
                       lambda match: f"RECT  {float(width) - 0.8:.2f} {match.group(1)} {width} {match.group(2)}", pin)
        text = text.replace(pin, moved)
    elif name == "scan_out[3] pin dropped":
        text = re.sub(r"  PIN scan_out\[3\]\n.*?  END scan_out\[3\]\n", "", text, flags=re.S)
    elif name == "VSS made a signal pin":
        text = re.sub(r"(PIN VSS\n\s*DIRECTION \w+ ;\n\s*USE )GROUND", r"\1SIGNAL", text)
    elif name == "TopMetal2 obstruction":
        text = text.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n", 1)
    elif name == "GDS truncated":
        data = path.read_bytes()
        path.write_bytes(data[: len(data) // 2])
        return
    elif name == "fast SPEF left nominal":
        shutil.copyfile(path.parent / "tdic_typ.spef", path)
        return
    elif name == "netlist port dropped":
        text = re.sub(r"^\s*input ahb_hsel;\n", "", text, count=1, flags=re.M)
    elif name == "scan_clk not a clock":
        text = re.sub(r"(view tdic_func_hr_fast\.lib .*?\nport scan_clk input )1", r"\g<1>0", text, count=1, flags=re.S)
    elif name == "br0_valid without arcs":
        part = re.search(r"view tdic_func_fr_slow\.lib.*?(?=\nview |\Z)", text, re.S).group(0)
        text = text.replace(part, re.sub(r"^arc \S+ br0_valid .*\n", "", part, flags=re.M))
    elif name == "ahb_hresp without its hclk arc":
        part = re.search(r"view tdic_func_hr_slow\.lib.*?(?=\nview |\Z)", text, re.S).group(0)
        text = text.replace(part, re.sub(r"^arc hclk ahb_hresp .*\n", "", part, flags=re.M))
    elif name == "scan_in[5] without its setup arc":
        part = re.search(r"view tdic_scan_shift_fast\.lib.*?(?=\nview |\Z)", text, re.S).group(0)
        text = text.replace(part, re.sub(r"^arc scan_clk scan_in\[5\] \S+ setup\n", "", part, flags=re.M))
    elif name == "scan_out[2] without its clock-to-output arc":
        part = re.search(r"view tdic_scan_capture_slow\.lib.*?(?=\nview |\Z)", text, re.S).group(0)
        text = text.replace(part, re.sub(r"^arc scan_clk scan_out\[2\] \S+ Reg Clk to Q\n", "", part, flags=re.M))
    elif name == "AHB input timed on clk_fr":
        text = text.replace("view tdic_func_fr_typ.lib tdic_func_fr_typ\n",
                            "view tdic_func_fr_typ.lib tdic_func_fr_typ\narc clk_fr ahb_hsel rise setup\n", 1)
    elif name == "driver kept in a view":
        text = text.replace("view: set_driving_cell left out\n", "")
    elif name == "slow libraries in a typical view":
        text = text.replace("_typ_1p20V_25C", "_slow_1p08V_125C")
    elif name == "unannotated net":
        text = re.sub(r"^annotation typ unannotated 0", "annotation typ unannotated 1", text, flags=re.M)
    elif name == "SPEF name not in the netlist":
        text += "[WARNING STA-1650] tdic_typ.spef line 12, net ANTENNA_1 not found.\n"
    elif name == "sign-off procedures sourced by the block SDC":
        text = "source /opt/signoff/sdc.tcl\n" + text
    elif name == "fast view written with the slow libraries loaded too":
        text = (path.parent / "mixed_func_fr_fast.txt").read_text()
    elif name == "fast scan view written with the slow libraries loaded too":
        text = (path.parent / "mixed_scan_shift_fast.txt").read_text()
    elif name == "input delay changed":
        text = re.sub(r"(set_input_delay\s+)([\d.]+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 0.1:g}",
                      text, count=1)
    if text == path.read_text(errors="replace"):
        sys.exit(f"plant_faults: FAIL the fault '{name}' changed nothing in {path.name}")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("check", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    sources = [path for path in args.folder.rglob("*") if path.is_file() and args.work not in path.parents]
    constant = allowed_ports(args.signoff).get("ahb_hresp") == "constant output"
    failed = 0
    skipped = 0
    for name, target, expected in FAULTS:
        # With ahb_hresp a constant, its arc is not required, and the fault
        # is left out rather than counted as caught.
        if name in RESPONSE_FAULTS and constant:
            print(f"SKIP  fault '{name}' not planted, ahb_hresp is a constant output of {args.signoff}")
            skipped += 1
            continue

        # A copy that links every view and holds its own copy of the broken one
        copy = args.work / re.sub(r"\W+", "_", name)
        shutil.rmtree(copy, ignore_errors=True)
        for source in sources:
            place = copy / source.relative_to(args.folder)
            place.parent.mkdir(parents=True, exist_ok=True)
            place.symlink_to(source.resolve())
        broken = copy / target
        broken.unlink()
        shutil.copyfile(args.folder / target, broken)
        break_file(name, broken)

        command = [word.replace("{folder}", str(copy)) for word in args.check[1:]]
        run = subprocess.run(command, capture_output=True, text=True)
        caught = [line for line in run.stdout.splitlines() if line.startswith("FAIL") and expected in line]
        others = [line for line in run.stdout.splitlines() if line.startswith("FAIL") and expected not in line]
        passed = run.returncode != 0 and bool(caught)
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  fault '{name}' caught by '{expected}'"
              + (f", also {len(others)} other failures" if others else ""))
        shutil.rmtree(copy)

    print(f"{len(FAULTS) - skipped - failed} passed, {failed} failed" + (f", {skipped} not planted" if skipped else ""))
    raise SystemExit(1 if failed else 0)


if __name__ == "__main__":
    main()
