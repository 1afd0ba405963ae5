#!/usr/bin/env python3
# ==============================================================================
# test_power_sources.py   Drop source generator against good and broken DEFs
# ==============================================================================

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "power_sources.py")

# Two M7 straps of each net, 50 um tall, in the form the layout flow writes.
GOOD = """VERSION 5.8 ;
DESIGN bbrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 4448 2151 ) ( 4448 52151 )
      NEW M7 544 + SHAPE STRIPE ( 15248 2151 ) ( 15248 52151 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 5536 2151 ) ( 5536 52151 )
      NEW M7 544 + SHAPE STRIPE ( 16336 2151 ) ( 16336 52151 ) ;
END SPECIALNETS
END DESIGN
"""

CASES = [
    # name, DEF text, expected exit, expected text
    ("good", GOOD, 0, "PASS"),
    ("strap_moved", GOOD.replace("15248 2151 ) ( 15248", "15788 2151 ) ( 15788"), 1, "differs"),
    ("strap_shorter", GOOD.replace("( 4448 52151 )", "( 4448 22151 )"), 1, "differs"),
    ("no_vss", GOOD.replace("( 5536 2151 ) ( 5536 52151 )", "( 5536 2151 ) ( 5536 2151 )")
                   .replace("M7 544 + SHAPE STRIPE ( 16336", "M6 288 + SHAPE STRIPE ( 16336")
                   .replace("+ ROUTED M7 544 + SHAPE STRIPE ( 5536 2151 ) ( 5536 2151 )",
                            "+ ROUTED M6 288 + SHAPE STRIPE ( 5536 2151 ) ( 9536 2151 )"), 1, "no M7 stripe of VSS"),
    ("no_specialnets", GOOD.replace("SPECIALNETS 2 ;", "").replace("END SPECIALNETS", ""), 1, "no SPECIALNETS"),
    ("missing_file", None, 1, "FAIL"),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        good_def = os.path.join(folder, "good.def")
        sources = os.path.join(folder, "sources.toml")
        with open(good_def, "w") as stream:
            stream.write(GOOD)
        made = subprocess.run([sys.executable, SCRIPT, good_def, "--output", sources],
                              capture_output=True, text=True)
        with open(sources) as stream:
            points = stream.read().count('"M7"')
        if made.returncode != 0 or points != 12:
            print(f"FAIL generate: exit {made.returncode}, {points} sources, expected 12")
            failures += 1
        for name, text, expected_code, expected_text in CASES:
            path = os.path.join(folder, name + ".def")
            if text is not None:
                if name != "good" and text == GOOD:
                    print(f"FAIL {name}: the change did not apply")
                    failures += 1
                    continue
                with open(path, "w") as stream:
                    stream.write(text)
            result = subprocess.run([sys.executable, SCRIPT, path, "--check", sources],
                                    capture_output=True, text=True)
            output = result.stdout + result.stderr
            passed = result.returncode == expected_code and expected_text in output
            print(f"{'PASS' if passed else 'FAIL'} {name}: exit {result.returncode}, "
                  f"expected {expected_code} with '{expected_text}'")
            if not passed:
                print(output)
                failures += 1
    print(f"power-sources-selftest: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
