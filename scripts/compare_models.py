import re
import sys

# Interface groups of each mode. In shift mode they are the chains 0 to 6 on core_clk and chain 7 on hclk.
GROUPS = {"func": ["fill", "replay", "ahb"], "shift": ["core_chains", "hclk_chain"]}
CORNERS = ["SS", "FF"]
CHECKS = [("setup", "in"), ("setup", "out"), ("hold", "in"), ("hold", "out")]
# The worst slack that each corner must agree on: setup at SS and hold at FF.
JUDGED = {"SS": "setup", "FF": "hold"}


def read_table(path, view):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["corner", "view", "group", "check", "side", "slack_ps"]:
            sys.exit(f"FAIL check_models: {path} has no table header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[1] != view:
                sys.exit(f"FAIL check_models: {path}: unread line {line.strip()!r}")
            corner, _, group, check, side, slack = fields[:6]
            rows[corner, group, check, side] = float(slack)
    return rows


def read_sdc_arrivals(path):
    arrivals = {}
    with open(path) as sdc:
        for line in sdc:
            match = re.match(r"^  (\w+) \{core_clk \{([\d.]+) ([\d.]+)\} hclk \{([\d.]+) ([\d.]+)\}\}$", line)
            if match:
                corner = match.group(1)
                arrivals[corner, "core_clk", "early"] = float(match.group(2))
                arrivals[corner, "core_clk", "late"] = float(match.group(3))
                arrivals[corner, "hclk", "early"] = float(match.group(4))
                arrivals[corner, "hclk", "late"] = float(match.group(5))
    return arrivals


def main():
    # MARGIN
    # One figure bounds the difference both ways. A pair such as 2.5:4 lets the model read up to 2.5 ps more slack
    # than the flat timing and up to 4 ps less.
    above, _, below = sys.argv[1].partition(":")
    above = float(above)
    below = float(below) if below else above
    work = sys.argv[2]
    mode = sys.argv[3]
    sdc = sys.argv[4]
    if mode not in GROUPS:
        sys.exit(f"FAIL check_models: no mode {mode}")
    flat = {}
    model = {}
    for corner in CORNERS:
        flat.update(read_table(f"{work}/flat_{mode}_{corner.lower()}.tsv", "flat"))
        model.update(read_table(f"{work}/model_{mode}_{corner.lower()}.tsv", "model"))
    faults = []

    # MEAN CLOCK ARRIVAL
    # The delivered constraints must hold the arrivals that sign-off's helper finds in the flat timing.
    arrivals = read_sdc_arrivals(sdc)
    for corner in CORNERS:
        for clock in ["core_clk", "hclk"]:
            for side in ["early", "late"]:
                key = (corner, clock, "arrival", side)
                if key not in flat or (corner, clock, side) not in arrivals:
                    faults.append(f"no {side} arrival of {clock} at {corner}")
                elif abs(flat[key] - arrivals[corner, clock, side]) > 0.01:
                    faults.append(f"{clock} {side} arrival at {corner} is {arrivals[corner, clock, side]:.2f} ps in "
                                  f"{sdc}, {flat[key]:.2f} ps in the flat timing")

    # PORT SLACK
    print(f"Worst slack of each interface group in {mode} mode, timing model in a wrapper against flat timing of the "
          "same layout (ps).")
    if above == below:
        print(f"A difference is the model's less the flat one, and none may exceed {above:.1f} ps.")
    else:
        print(f"A difference is the model's less the flat one, and it may lie from {-below:+.1f} to {above:+.1f} ps.")
    largest = (0.0, "")
    for group in GROUPS[mode]:
        print()
        print(f"{group}")
        print(f"  {'Corner':6}  {'Check':5}  {'Side':5}  {'Model':>8}  {'Flat':>8}  {'Difference':>10}")
        for corner in CORNERS:
            rows = []
            for check, side in CHECKS:
                key = (corner, group, check, side)
                if key not in flat or key not in model:
                    faults.append(f"no {check} slack at the {side}puts of {group} at {corner}")
                    continue
                rows.append((check, side, model[key], flat[key]))
            judged = [row for row in rows if row[0] == JUDGED[corner]]
            if judged:
                worst_model = min(row[2] for row in judged)
                worst_flat = min(row[3] for row in judged)
                rows.append((JUDGED[corner], "worst", worst_model, worst_flat))
            for check, side, model_slack, flat_slack in rows:
                difference = model_slack - flat_slack
                mark = ""
                if difference > above or difference < -below:
                    mark = "  FAIL"
                    faults.append(f"{group} {check} ({side}) at {corner}: model {model_slack:.2f} ps, flat "
                                  f"{flat_slack:.2f} ps")
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{group} {check} {side} at {corner}")
                print(f"  {corner:6}  {check:5}  {side:5}  {model_slack:8.2f}  {flat_slack:8.2f}  "
                      f"{difference:+10.2f}{mark}")

    if mode == "func":
        print()
        print("Paths that pass through the SRAMs rest on their typical-only timing views, and their figures are "
              "estimates.")
    for fault in faults:
        print(f"FAIL check_models: {fault}")
    if faults:
        print(f"check_models: {mode} FAIL, {len(faults)} faults")
        sys.exit(1)
    print(f"check_models: {mode} PASS, largest difference {largest[0]:+.2f} ps ({largest[1]})")


main()
