"""Scale the discriminator nets' capacitance in a SPEF to the field solution's totals."""
import argparse
import json
import re
import sys


def fail(message):
    print(f"scale_spef: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--coupling-report", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.coupling_report) as handle:
        report = json.load(handle)
    if not report.get("complete") or report.get("failures"):
        fail(f"{args.coupling_report} is not a complete field solution")
    field = {}
    for disc, net in report["nets"].items():
        if not net.get("total_ff"):
            fail(f"disc[{disc}] has no total in {args.coupling_report}")
        field[net["name"]] = (int(disc), net["total_ff"])

    with open(args.spef) as handle:
        lines = handle.read().split("\n")

    # capacitance unit
    unit_ff = None
    for line in lines[:40]:
        match = re.match(r"\*C_UNIT\s+(\S+)\s+(PF|FF)\b", line)
        if match:
            unit_ff = float(match.group(1)) * (1000.0 if match.group(2) == "PF" else 1.0)
    if unit_ff is None:
        fail(f"{args.spef} gives no C_UNIT in PF or FF")

    # the name map's index of each net
    index = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS"):
                break
            words = line.split()
            if len(words) == 2 and words[1] in field:
                index[words[0]] = words[1]
    missing = sorted(set(field) - set(index.values()))
    if missing:
        fail(f"not in the name map of {args.spef}: {' '.join(missing)}")

    # each net's section: the total on its D_NET line and every capacitance under *CAP
    sections = {}
    current = None
    for number, line in enumerate(lines):
        words = line.split()
        if line.startswith("*D_NET"):
            current = index.get(words[1])
            if current is not None:
                sections[current] = {"d_net": number, "caps": [], "in_cap": False}
            continue
        if current is None:
            continue
        section = sections[current]
        if line.startswith("*CAP"):
            section["in_cap"] = True
        elif line.startswith("*"):
            section["in_cap"] = False
            if line.startswith("*END"):
                current = None
        elif section["in_cap"] and words:
            if len(words) not in (3, 4):
                fail(f"line {number + 1} of {args.spef} is not a capacitance: {line}")
            section["caps"].append(number)
    missing = sorted(set(field) - set(sections))
    if missing:
        fail(f"no *D_NET section in {args.spef} for: {' '.join(missing)}")

    for name in sorted(field, key=lambda item: field[item][0]):
        disc, field_ff = field[name]
        section = sections[name]
        extracted_ff = sum(float(lines[number].split()[-1]) for number in section["caps"]) * unit_ff
        if extracted_ff <= 0:
            fail(f"disc[{disc}] ({name}) has no capacitance in {args.spef}")
        factor = field_ff / extracted_ff
        for number in section["caps"]:
            words = lines[number].split()
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            lines[number] = " ".join(words)
        words = lines[section["d_net"]].split()
        words[2] = f"{float(words[2]) * factor:.6g}"
        lines[section["d_net"]] = " ".join(words)
        print(f"disc[{disc}] {name}: extracted {extracted_ff:.2f} fF, field solution {field_ff:.2f} fF, "
              f"scaled by {factor:.4f}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scale_spef: wrote {args.output} with {len(field)} nets at the field solution's capacitance")


if __name__ == "__main__":
    main()
