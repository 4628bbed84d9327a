"""Fail make signoff unless the sign-off report's verdict is a pass."""

import json
import sys

report = json.load(open(sys.argv[1]))
verdict = report.get("verdict")
print(f"sign-off verdict: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
