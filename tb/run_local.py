# ----------------------------------------------------------------------
# run_local.py
# Run every bench run of design.json locally
# ----------------------------------------------------------------------

import json
import subprocess
import sys

simulator = sys.argv[1]
design = json.load(open("design.json"))
period = design["clocks"][0]["period_ns"]

failed = 0
for plusargs in design["bench"]["plusargs"]:
    result = subprocess.run([simulator, *plusargs.split(), f"+period_ns={period}"], capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else "(no output)"
    passed = result.returncode == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    failed += not passed
    figures = " ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE"))
    print(f"{'PASS' if passed else 'FAIL'}  {plusargs:<80} {figures}")
    if not passed:
        print("\n".join(lines[-10:]))

print(f"{len(design['bench']['plusargs']) - failed} of {len(design['bench']['plusargs'])} runs passed")
sys.exit(1 if failed else 0)
