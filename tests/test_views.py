#!/usr/bin/env python3
# ==============================================================================
# test_views.py   View check against the written views and broken copies
# ==============================================================================

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VIEWS = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "views")
WORK = os.path.join(VIEWS, "selftest")

FILES = ["bbrx.gds", "bbrx.lef", "bbrx.v", "bbrx_slow.spef", "bbrx_fast.spef"] + \
        [f"bbrx_{mode}.sdc" for mode in ("full", "reduced", "shift")] + \
        [f"bbrx_{mode}_{corner}.lib" for mode in ("full", "reduced", "shift") for corner in ("slow", "fast")]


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


def spef_without_net(text):
    first = text.index("*D_NET")
    second = text.index("*D_NET", first + 1)
    return text[:first] + text[second:]


def sdc_with_driver(text):
    return text + "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_1056]\n"


# Name, file, how it is broken (None copies another file or leaves it out),
# whether the check must pass, and a line that its output must hold.
CASES = [
    ("views as written", None, None, True, "views: PASS"),
    ("LEF pin removed", "bbrx.lef", lef_without_pin, False, "FAIL lef pins"),
    ("LEF pin on M3", "bbrx.lef", lef_pin_on_m3, False, "FAIL lef pin sides"),
    ("Liberty pin without direction", "bbrx_full_slow.lib", liberty_without_direction, False, "FAIL lib full slow pins"),
    ("Liberty pin without arcs", "bbrx_full_fast.lib", liberty_without_arcs, False, "FAIL lib full fast arcs"),
    ("SPEF net missing", "bbrx_fast.spef", spef_without_net, False, "FAIL spef fast"),
    ("SDC with a driving cell", "bbrx_reduced.sdc", sdc_with_driver, False, "FAIL sdc reduced"),
    ("slow model as the fast one", "bbrx_shift_fast.lib", "bbrx_shift_slow.lib", False, "FAIL lib shift corners"),
    ("model missing", "bbrx_reduced_slow.lib", "", False, "FAIL views"),
]


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def prepare(folder, name, change):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for view in FILES:
        if view != name:
            os.symlink(os.path.join(VIEWS, view), os.path.join(folder, view))
    if name is None or change == "":
        return
    if isinstance(change, str):
        os.symlink(os.path.join(VIEWS, change), os.path.join(folder, name))
        return
    with open(os.path.join(VIEWS, name)) as stream:
        text = stream.read()
    broken = change(text)
    if broken == text:
        raise ValueError(f"{name} was left unchanged")
    with open(os.path.join(folder, name), "w") as stream:
        stream.write(broken)


def main():
    missing = [view for view in FILES if not os.path.exists(os.path.join(VIEWS, view))]
    if missing:
        print(f"FAIL no views to break in {VIEWS}: {', '.join(missing)}")
        return 1

    failures = 0
    for index, (title, name, change, must_pass, expected) in enumerate(CASES):
        folder = os.path.join(WORK, f"case{index}")
        try:
            prepare(folder, name, change)
        except (OSError, ValueError) as error:
            print(f"FAIL {title}: {error}")
            failures += 1
            continue
        command = ["make", "--no-print-directory", "-C", ROOT, "views-check", f"VIEWS_DIR={folder}"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        passed = result.returncode == 0
        if passed == must_pass and expected in output:
            print(f"ok   {title}: {'passes' if passed else 'fails'} as it must")
        else:
            print(f"FAIL {title}: exit {result.returncode}, expected {expected!r}")
            print(output[-1500:])
            failures += 1
        shutil.rmtree(folder, ignore_errors=True)

    print(f"views-selftest: {len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
