import csv
import re
import sys
from pathlib import Path

lef, out = Path(sys.argv[1]), Path(sys.argv[2])
workloads = dict(argument.split("=", 1) for argument in sys.argv[3:])
supply = 1.08
budget_pct = 2.0

# supply taps from the abstract
text = lef.read_text()
height = float(re.search(r"SIZE \S+ BY (\S+) ;", text).group(1))
taps = {}
for rail in ("VDD", "VSS"):
    body = re.search(rf"  PIN {rail}\n(.*?)  END {rail}\n", text, re.S).group(1)
    boxes = [tuple(float(value) for value in rect.split()) for rect in re.findall(r"RECT\s+([\d.\s]+);", body)]
    taps[rail] = sorted(boxes, key=lambda box: (box[1], box[0]))
    if len(boxes) != 5:
        sys.exit(f"ir: {rail} has {len(boxes)} taps in {lef}, 5 expected")


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


drops, currents = [], []
for workload, folder in workloads.items():
    for rail in ("VDD", "VSS"):
        voltage_file = Path(folder) / "ir" / f"{rail}.voltage.csv"
        current_file = Path(folder) / "ir" / f"{rail}.current.csv"
        if not voltage_file.exists() or not current_file.exists():
            sys.exit(f"ir: no {rail} results in {folder}/ir")
        with open(voltage_file, newline="") as stream:
            volts = [float(row["Voltage"]) for row in csv.DictReader(stream)]
        worst_mv = 1000.0 * (max(volts) if rail == "VSS" else supply - min(volts))
        percent = 100.0 * worst_mv / 1000.0 / supply
        drops.append([workload, rail, f"{worst_mv:.2f}", f"{percent:.2f}", f"{100.0 * percent / budget_pct:.0f}"])

        # a tap's current is what crosses its edge
        tap_ma = [0.0] * 5
        with open(current_file, newline="") as stream:
            reader = csv.reader(stream)
            next(reader)
            for row in reader:
                first = (float(row[1]), float(row[2]))
                second = (float(row[4]), float(row[5]))
                for number, box in enumerate(taps[rail]):
                    if inside(box, *first) != inside(box, *second):
                        tap_ma[number] += 1000.0 * float(row[6])
        for box, milliamps in zip(taps[rail], tap_ma):
            edge = "south" if box[1] < height / 2 else "north"
            currents.append([workload, rail, edge, f"{(box[0] + box[2]) / 2:.1f}", f"{milliamps:.1f}"])

out.mkdir(parents=True, exist_ok=True)
with open(out / "drop.tsv", "w") as stream:
    stream.write("workload\trail\tworst_drop_mV\tworst_drop_pct\tshare_of_2pct_budget_pct\n")
    stream.writelines("\t".join(row) + "\n" for row in drops)
with open(out / "taps.tsv", "w") as stream:
    stream.write("workload\trail\tedge\ttap_centre_x_um\tcurrent_mA\n")
    stream.writelines("\t".join(row) + "\n" for row in currents)
for row in drops:
    print(f"ir: {row[0]} {row[1]} worst drop {row[2]} mV ({row[3]}%, {row[4]}% of the 2% budget)")
