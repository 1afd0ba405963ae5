#!/usr/bin/env python3
# ==============================================================================
# test_views.py   View check against the written views and broken copies
# ==============================================================================

import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VIEWS = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "views")
SETTINGS = sys.argv[2:]
SIGNOFF = next((setting.split("=", 1)[1] for setting in SETTINGS if setting.startswith("VIEWS_SIGNOFF=")), None)
WORK = os.path.join(VIEWS, "selftest")

MODES = ("full", "reduced", "shift")
CASES_TIMED = [f"{mode}_{corner}" for mode in MODES for corner in ("slow", "fast")]
FILES = ["bbrx.gds", "bbrx.lef", "bbrx.v", "bbrx_slow.spef", "bbrx_fast.spef"] + \
        [f"bbrx_{mode}.sdc" for mode in MODES] + \
        [f"bbrx_{case}.lib" for case in CASES_TIMED] + \
        [f"check/{kind}_{case}.tsv" for kind in ("own", "written", "readback", "block", "model") for case in CASES_TIMED] + \
        [f"check/block_{case}.tsv.latency" for case in CASES_TIMED] + \
        [f"check/block_{case}.tsv.merged" for case in CASES_TIMED] + \
        [f"logs/check_readback_{case}.log" for case in CASES_TIMED]
INPUTS = ["check/wrapper.v"] + [f"check/{mode}_model.sdc" for mode in MODES]


# ------------------------------------------------------------------------------
# Breakages
# ------------------------------------------------------------------------------

def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def liberty_pin(text, name):
    start = text.index(f'pin("{name}")')
    return start, block_end(text, start)


def lef_without_pin(text):
    return re.sub(r"  PIN afe_sample\[5\]\n.*?  END afe_sample\[5\]\n", "", text, count=1, flags=re.S)


def lef_pin_on_m3(text):
    pin = re.search(r"  PIN dec_valid\n.*?  END dec_valid\n", text, re.S)
    return text[:pin.start()] + re.sub(r"LAYER M\d", "LAYER M3", pin.group(0)) + text[pin.end():]


def liberty_without_direction(text):
    start, end = liberty_pin(text, "dec_ready")
    return text[:start] + re.sub(r"\n\s*direction : input;", "", text[start:end], count=1) + text[end:]


def liberty_without_arcs(text):
    start, end = liberty_pin(text, "dec_ready")
    body = text[start:end]
    while "timing()" in body:
        first = body.index("timing()")
        body = body[:first] + body[block_end(body, first):]
    return text[:start] + body + text[end:]


def lef_wider(text):
    return re.sub(r"SIZE ([\d.]+) BY", lambda match: f"SIZE {float(match.group(1)) + 0.054:.3f} BY", text, count=1)


def lef_pin_moved(text):
    pin = re.search(r"  PIN dec_ready\n.*?  END dec_ready\n", text, re.S)
    moved = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)",
                   lambda match: "RECT " + " ".join(f"{float(value) + (0.0 if index % 2 == 0 else 0.144):.3f}"
                                                    for index, value in enumerate(match.groups())), pin.group(0))
    return text[:pin.start()] + moved + text[pin.end():]


def netlist_without_cell(text):
    return re.sub(r"\n\s*SDFHx\w+\s+\S+\s*\([^;]*\);", "", text, count=1)


def netlist_pins_swapped(text):
    cell = re.search(r"\n\s*NAND2x\w+\s+\S+\s*\(\.A\((\S+)\),\s*\.B\((\S+)\)", text)
    first, second = cell.group(1), cell.group(2)
    swapped = cell.group(0).replace(f".A({first})", ".A(@)").replace(f".B({second})", f".B({first})").replace(".A(@)", f".A({second})")
    return text[:cell.start()] + swapped + text[cell.end():]


def liberty_setup_shifted(text, shift):
    start, end = liberty_pin(text, "dec_ready")
    body = text[start:end]
    setup = body.index("setup_rising")
    group = block_end(body, body.rindex("timing()", 0, setup))
    shifted = re.sub(r'values\((.*?)\);', lambda match: "values(" + re.sub(
        r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + shift:g}", match.group(1)) + ");",
        body[setup:group], flags=re.S)
    return text[:start] + body[:setup] + shifted + body[group:] + text[end:]


def liberty_later_setup(text):
    return liberty_setup_shifted(text, 2.0)


def liberty_earlier_setup(text):
    return liberty_setup_shifted(text, -1.0)


def merged_more_slack(text):
    return re.sub(r"^port\tdec_ready\t(\S+)", lambda match: f"port\tdec_ready\t{float(match.group(1)) + 1.0}",
                  text, count=1, flags=re.M)


def merged_hold_shifted(text, shift):
    return re.sub(r"^(port\tdec_ready\t\S+\t)(\S+)", lambda match: f"{match.group(1)}{float(match.group(2)) + shift}",
                  text, count=1, flags=re.M)


def merged_without_input(text):
    return re.sub(r"^port\tdec_ready\t.*\n", "", text, count=1, flags=re.M)


def liberty_tree_arc(text):
    start, end = liberty_pin(text, "clk_66")
    body = text[start:end]
    arc = body.index("max_clock_tree_path")
    table = body.index('values("', arc) + len('values("')
    comma = body.index(",", table)
    later = f"{float(body[table:comma]) + 3.0:.2f}"
    return text[:start] + body[:table] + later + body[comma:] + text[end:]


def readback_warning(text):
    return text + "[WARNING ABC-0001] get_pins: pin u_missing/CLK not found.\n"


def readback_other_slack(text):
    return re.sub(r"^worst\tsetup\t(\S+)", lambda match: f"worst\tsetup\t{float(match.group(1)) - 1.0}", text, count=1, flags=re.M)


def report_failed(text):
    return text.replace('"verdict": "PASS"', '"verdict": "FAIL"', 1)


def report_other_def(text):
    return re.sub(r'("[^"]*\.def": ")([0-9a-f]{8})', lambda match: match.group(1) + "00000000", text, count=1)


def spef_without_net(text):
    first = text.index("*D_NET")
    second = text.index("*D_NET", first + 1)
    return text[:first] + text[second:]


def sdc_with_driver(text):
    return text + "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_1056]\n"


LISTED = "VIEWS_DEVIATIONS=dec_ready:hold:2.5"

# Name, file, how it is broken (None copies another file or leaves it out),
# whether the check must pass, a line that its output must hold, and any
# settings of the check.
CASES = [
    ("views as written", None, None, True, "views: PASS"),
    ("LEF pin removed", "bbrx.lef", lef_without_pin, False, "FAIL lef pins"),
    ("LEF pin on M3", "bbrx.lef", lef_pin_on_m3, False, "FAIL lef pin sides"),
    ("Liberty pin without direction", "bbrx_full_slow.lib", liberty_without_direction, False, "FAIL lib full slow pins"),
    ("Liberty pin without arcs", "bbrx_full_fast.lib", liberty_without_arcs, False, "FAIL lib full fast arcs"),
    ("SPEF net missing", "bbrx_fast.spef", spef_without_net, False, "FAIL spef fast"),
    ("SDC with a driving cell", "bbrx_reduced.sdc", sdc_with_driver, False, "FAIL sdc reduced"),
    ("slow model as the fast one", "bbrx_shift_fast.lib", "bbrx_shift_slow.lib", False, "FAIL lib shift fast outputs"),
    ("slow model as the fast one, by its latest arc", "bbrx_full_fast.lib", "bbrx_full_slow.lib", False,
     "FAIL lib full corners"),
    ("slow model timed at the fast corner", "check/model_full_fast.tsv", "check/model_full_slow.tsv", False,
     "FAIL lib full fast outputs"),
    ("model missing", "bbrx_reduced_slow.lib", "", False, "FAIL views"),
    ("LEF wider than the DEF", "bbrx.lef", lef_wider, False, "FAIL lef size"),
    ("LEF pin off its DEF box", "bbrx.lef", lef_pin_moved, False, "FAIL lef pins at DEF"),
    ("LEF pin removed from the pin table", "bbrx.lef", lef_without_pin, False, "FAIL lef pin table"),
    ("netlist without a scan flop", "bbrx.v", netlist_without_cell, False, "FAIL netlist cells"),
    ("netlist with two pins swapped", "bbrx.v", netlist_pins_swapped, False, "FAIL netlist nets"),
    ("GDS other than the signed-off one", "bbrx.gds", lambda data: data + b"\x00\x04\x04\x00", False, "FAIL gds signed off"),
    ("model setup 2 ps late", "bbrx_full_slow.lib", liberty_later_setup, False, "FAIL lib full slow inputs"),
    ("model setup 1 ps early, optimistic", "bbrx_full_slow.lib", liberty_earlier_setup, False,
     "FAIL lib full slow inputs at ideal edges"),
    ("block as the model writer times it, 1 ps more slack", "check/block_reduced_fast.tsv.merged", merged_more_slack,
     False, "FAIL lib reduced fast inputs"),
    ("block as the model writer times it, an input missing", "check/block_shift_slow.tsv.merged",
     merged_without_input, False, "FAIL lib shift slow inputs"),
    ("model clock tree arc 3 ps late", "bbrx_reduced_slow.lib", liberty_tree_arc, False, "FAIL lib reduced slow clock arcs"),
    ("readback with a missing object", "logs/check_readback_shift_slow.log", readback_warning, False,
     "FAIL sdc shift slow readback"),
    ("readback with another slack", "check/readback_full_slow.tsv", readback_other_slack, False,
     "FAIL sdc full slow readback"),
    ("sign-off report with another DEF", "report.json", report_other_def, False, "FAIL def signed off"),
    ("sign-off report that failed", "report.json", report_failed, False, "FAIL gds against database"),
    # A listed deviation holds the model to its bound on the pessimistic side
    # only, and fails where no case shows it.
    ("a listed deviation that no model shows", None, None, False, "FAIL lib deviations", [LISTED]),
    ("hold 2 ps under the block at a listed input", "check/block_full_slow.tsv.merged",
     lambda text: merged_hold_shifted(text, 2.0), True, "PASS lib full slow inputs listed", [LISTED]),
    ("hold 3 ps under the block at a listed input, over its bound", "check/block_full_slow.tsv.merged",
     lambda text: merged_hold_shifted(text, 3.0), False, "FAIL lib full slow inputs", [LISTED]),
    ("hold 1 ps over the block at a listed input, optimistic", "check/block_full_slow.tsv.merged",
     lambda text: merged_hold_shifted(text, -1.0), False, "FAIL lib full slow inputs", [LISTED]),
]


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A changed model is timed again by make in the case's own folder, so its
# model timings are left out there rather than linked.
def retimed(name, change):
    if name and name.endswith(".lib") and change != "":
        return [f"check/model_{case}.tsv" for case in CASES_TIMED]
    return []


def prepare(folder, name, change):
    shutil.rmtree(folder, ignore_errors=True)
    for view in FILES + INPUTS:
        os.makedirs(os.path.dirname(os.path.join(folder, view)), exist_ok=True)
        if view != name and view not in retimed(name, change):
            os.symlink(os.path.join(VIEWS, view), os.path.join(folder, view))
    if name is None or change == "":
        return
    if isinstance(change, str):
        os.symlink(os.path.join(VIEWS, change), os.path.join(folder, name))
        return
    binary = name.endswith(".gds")
    source = SIGNOFF if name == "report.json" else os.path.join(VIEWS, name)
    with open(source, "rb" if binary else "r") as stream:
        text = stream.read()
    broken = change(text)
    if broken == text:
        raise ValueError(f"{name} was left unchanged")
    with open(os.path.join(folder, name), "wb" if binary else "w") as stream:
        stream.write(broken)


def run(index, case):
    title, name, change, must_pass, expected = case[:5]
    extra = list(case[5]) if len(case) > 5 else []
    folder = os.path.join(WORK, f"case{index}")
    try:
        prepare(folder, name, change)
    except (OSError, ValueError) as error:
        return False, f"FAIL {title}: {error}"
    output = ""
    # Every view of the case is marked old, so that make writes the model
    # timings alone and never remakes a view through its link.
    if retimed(name, change):
        targets = [os.path.join(folder, view) for view in retimed(name, change)]
        kept = [f"--old-file={os.path.join(folder, view)}" for view in FILES + INPUTS if view not in retimed(name, change)]
        command = ["make", "--no-print-directory", "-k", "-C", ROOT, f"VIEWS_DIR={folder}"] + kept + SETTINGS + targets
        output += subprocess.run(command, capture_output=True, text=True, timeout=900).stdout
    settings = SETTINGS + extra + ([f"VIEWS_SIGNOFF={os.path.join(folder, name)}"] if name == "report.json" else [])
    command = ["make", "--no-print-directory", "-C", ROOT, "views-check", f"VIEWS_DIR={folder}"] + settings
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    output += result.stdout + result.stderr
    passed = result.returncode == 0
    shutil.rmtree(folder, ignore_errors=True)
    if passed == must_pass and expected in output:
        return True, f"ok   {title}: {'passes' if passed else 'fails'} as it must"
    return False, f"FAIL {title}: exit {result.returncode}, expected {expected!r}\n{output[-1500:]}"


def main():
    missing = [view for view in FILES if not os.path.exists(os.path.join(VIEWS, view))]
    if missing:
        print(f"FAIL no views to break in {VIEWS}: {', '.join(missing)}")
        return 1

    # The cases run four at a time, each in a single thread.
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        outcomes = list(pool.map(lambda item: run(*item), enumerate(CASES)))
    failures = 0
    for passed, line in outcomes:
        print(line)
        failures += 0 if passed else 1

    print(f"views-selftest: {len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
