import hashlib
import json
import sys
from pathlib import Path

odb = Path(sys.argv[1])
digest = hashlib.sha256(odb.read_bytes()).hexdigest()

# the parasitics and the IR data must come from the sign-off of this database
failed = False
for folder in map(Path, sys.argv[2:]):
    report = folder / "report.json"
    if not report.exists():
        print(f"handoff: no sign-off report in {folder}")
        failed = True
        continue
    inputs = json.loads(report.read_text()).get("inputs", {})
    judged = {name: value for name, value in inputs.items() if name.endswith(".odb")}
    if digest not in judged.values():
        print(f"handoff: {folder} judged {', '.join(judged) or 'no database'}, not {odb}")
        failed = True
    else:
        print(f"handoff: {folder} judged {odb}")
sys.exit(1 if failed else 0)
