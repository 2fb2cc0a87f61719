import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKS = ROOT / "checks" / "views"
TOP = "navelwort_chip"
CORNER = "slow_1p08V_125C"


def run(command, log):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def abstract(lef, netlist, work, name):
    return run(["openroad", "-python", "-exit", "-no_splash", str(CHECKS / "abstract.py"), str(lef), str(netlist)],
               work / f"{name}.log")


def timing(views, liberty, early, work, name):
    return run([sys.executable, str(CHECKS / "timing_model.py"), "--views", str(views), "--corners", CORNER,
                "--liberty", str(liberty), "--early-liberty", str(early), "--build", str(work / name)],
               work / f"{name}.log")


parser = argparse.ArgumentParser(description="The view checks must fail each broken view and pass the built ones.")
parser.add_argument("work", help="folder for the bad inputs")
parser.add_argument("--views", required=True, help="folder of the built views")
args = parser.parse_args()
work = Path(args.work).resolve()
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
views = Path(args.views).resolve()
lef = views / f"{TOP}.lef"
netlist = views / f"{TOP}.v"
liberty = views / f"{TOP}_{CORNER}.lib"
early = views / f"{TOP}_{CORNER}_early.lib"
for path in (lef, netlist, liberty, early):
    if not path.exists():
        sys.exit(f"test_views: no file {path}")
lef_text = lef.read_text()
liberty_text = liberty.read_text()

# LEF WITHOUT THE PIN tdo
removed = work / "pin_removed.lef"
removed.write_text(re.sub(r"^  PIN tdo\n.*?^  END tdo\n", "", lef_text, flags=re.S | re.M))

# LEF WITH tdo UNDER AN OBSTRUCTION
tdo = re.search(r"^  PIN tdo\n.*?LAYER (\w+) ;\n\s*(RECT [^;]*;)", lef_text, re.S | re.M)
covered = work / "pin_covered.lef"
covered.write_text(lef_text.replace("  OBS\n", f"  OBS\n    LAYER {tdo.group(1)} ;\n        {tdo.group(2)}\n", 1))

# LIBERTY WITH VDD AS A SIGNAL PIN
signal = work / "supply_signal.lib"
signal.write_text(re.sub(r'pg_pin\("VDD"\) \{.*?\}', 'pin("VDD") {\n      direction : input;\n      capacitance : 0.0000;\n    }',
                         liberty_text, count=1, flags=re.S))

# LIBERTY WITH out_data[0] 1 ns LATE
def later(match):
    values = ",".join(f"{float(value) + 1.0:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


pin = re.search(r'pin\("out_data\[0\]"\) \{.*?cell_rise\(template_1\) \{\s*index_1\("[^"]*"\);\s*', liberty_text, re.S)
wrong = work / "wrong_arc.lib"
wrong.write_text(liberty_text[:pin.end()] + re.sub(r'()values\("([^"]*)"\)', later, liberty_text[pin.end():], count=1))

# LIBERTY WITH spi_miso 0.2 ns EARLY
def earlier(match):
    values = ",".join(f"{float(value) - 0.2:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}")'


pin = re.search(r'pin\("spi_miso"\) \{', liberty_text)
end = liberty_text.index("\n    pin(", pin.end())
early_arcs = re.sub(r'((?:cell_rise|cell_fall)\(template_1\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', earlier,
                    liberty_text[pin.end():end])
optimistic = work / "optimistic_arc.lib"
optimistic.write_text(liberty_text[:pin.end()] + early_arcs + liberty_text[end:])

def sdc(replacement, work, name):
    return run([sys.executable, str(CHECKS / "sdc.py"), "--views", str(views), "--build", str(work / name),
                "--modes", "func"] + ([f"--sdc=func={replacement}"] if replacement else []), work / f"{name}.log")


# SDC WITH ANOTHER clk PERIOD
sdc_text = (views / f"{TOP}_func.sdc").read_text()
period = work / "clk_period.sdc"
period.write_text(re.sub(r"(create_clock -name clk -period )8\.6800", r"\g<1>9.6800", sdc_text, count=1))

# SDC WITHOUT ITS CASE ANALYSIS
unset = work / "no_case.sdc"
unset.write_text("\n".join(line for line in sdc_text.splitlines() if not line.startswith("set_case_analysis")) + "\n")

# SDC NAMING A PIN THAT IS NOT THERE
missing = work / "missing_pin.sdc"
missing.write_text(sdc_text + "set_false_path -to [get_pins u_core.no_such_register/D]\n")

cases = [
    ("abstract, LEF without tdo", abstract(removed, netlist, work, "pin_removed"), 1, "port tdo of the netlist has no pin"),
    ("abstract, tdo covered", abstract(covered, netlist, work, "pin_covered"), 1, "pin tdo is under an obstruction"),
    ("abstract, built LEF", abstract(lef, netlist, work, "lef_good"), 0, "ABSTRACT PASS"),
    ("timing model, VDD a signal pin", timing(views, signal, early, work, "supply_signal"), 1, "supply VDD is a signal pin"),
    ("timing model, out_data[0] 1 ns late", timing(views, wrong, early, work, "wrong_arc"), 1, "VIEWS TIMING FAIL"),
    ("timing model, spi_miso 0.2 ns early", timing(views, optimistic, early, work, "optimistic_arc"), 1, "VIEWS TIMING FAIL"),
    ("timing model, built Liberty", timing(views, liberty, early, work, "liberty_good"), 0, "VIEWS TIMING PASS"),
    ("SDC, clk period 9.68 ns", sdc(period, work, "clk_period"), 1, "SDC VIEWS FAIL"),
    ("SDC, no case analysis", sdc(unset, work, "no_case"), 1, "SDC VIEWS FAIL"),
    ("SDC, a pin that is not there", sdc(missing, work, "missing_pin"), 1, "not found"),
    ("SDC, built view", sdc(None, work, "sdc_good"), 0, "SDC VIEWS PASS"),
]
wrong_cases = 0
for name, (code, output), expected_code, expected_text in cases:
    if code == expected_code and expected_text in output:
        print(f"ok: {name} exits {code} ({expected_text})")
    else:
        print(f"WRONG: {name} exits {code}, expected {expected_code} with '{expected_text}'")
        wrong_cases += 1

# The changed arcs must be the ones blamed.
for index, port in ((4, "out_data[0]"), (5, "spi_miso")):
    arc_line = [line for line in cases[index][1][1].splitlines() if re.match(rf"{re.escape(port)}\s+max\s", line.strip())]
    if not arc_line or not arc_line[0].endswith("FAIL"):
        print(f"WRONG: the changed {port} arc is not blamed: {arc_line}")
        wrong_cases += 1
print(f"test_views: {'FAIL' if wrong_cases else 'PASS'}")
sys.exit(1 if wrong_cases else 0)
