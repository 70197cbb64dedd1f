#!/usr/bin/env python3
"""Add supply declarations to a level's timing models and clock use to its abstract, or check them."""
import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_liberty_model import LibertyError, cell_pins, model_cell  # noqa: E402

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
NOMINAL = re.compile(r"^\s*nom_voltage\s*:\s*([-\d.eE]+)\s*;", re.M)
CELL = re.compile(r"^([ \t]*)cell\s*\(\s*\"?[\w]+\"?\s*\)\s*\{[ \t]*$", re.M)
PIN = re.compile(r"^([ \t]*)pin\s*\(\s*\"?[^\")]+\"?\s*\)\s*\{[ \t]*$", re.M)


class SupplyError(Exception):
    pass


def kit_voltage(kit, corner):
    """The nominal voltage that every standard-cell library of the kit gives for the corner."""
    found = {}
    for path in sorted(Path(kit).glob(f"asap7sc7p5t_*_{CORNERS[corner]}_nldm_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            for number, line in enumerate(handle):
                match = NOMINAL.match(line)
                if match:
                    found[path.name] = float(match.group(1))
                    break
                if number > 400:
                    break
    if not found:
        raise SupplyError(f"no {CORNERS[corner]} library with a nom_voltage in {kit}")
    if len(set(found.values())) != 1:
        raise SupplyError(f"the kit's {CORNERS[corner]} libraries disagree on nom_voltage: {sorted(set(found.values()))}")
    return next(iter(found.values()))


def lef_pins(text):
    """{pin name: USE} of the single macro in an abstract."""
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise SupplyError(f"{len(macros)} macros in the abstract")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", match.group(2), re.M)
        pins[match.group(1)] = use.group(1) if use else ""
    if not pins:
        raise SupplyError("no pin in the abstract")
    return pins


def supplies(pins):
    power = [name for name, use in pins.items() if use == "POWER"]
    ground = [name for name, use in pins.items() if use == "GROUND"]
    if len(power) != 1 or len(ground) != 1:
        raise SupplyError(f"the abstract needs one power and one ground pin, not {power} and {ground}")
    return power[0], ground[0]


def clock_pins(text):
    return {pin["args"][0] for pin in cell_pins(model_cell(text)[1]) if pin["attrs"].get("clock") == ["true"]}


def check_model(text, power, ground, voltage):
    library, cell = model_cell(text)
    problems = []
    nominal = library["attrs"].get("nom_voltage", [""])[0]
    if nominal != "" and abs(float(nominal) - voltage) > 1e-6:
        problems.append(f"nom_voltage {nominal} against the kit's {voltage}")
    maps = {}
    for argument in library["attrs"].get("voltage_map", []):
        if len(argument) == 2:
            maps[argument[0]] = float(argument[1])
    for name, value in ((power, voltage), (ground, 0.0)):
        if name not in maps:
            problems.append(f"no voltage_map for {name}")
        elif abs(maps[name] - value) > 1e-6:
            problems.append(f"voltage_map {name} is {maps[name]}, not {value}")
    pg_pins = {group["args"][0]: group for group in cell["groups"] if group["kind"] == "pg_pin"}
    for name, kind in ((power, "primary_power"), (ground, "primary_ground")):
        if name not in pg_pins:
            problems.append(f"no pg_pin {name}")
            continue
        attrs = pg_pins[name]["attrs"]
        if attrs.get("pg_type") != [kind] or attrs.get("voltage_name") != [name]:
            problems.append(f"pg_pin {name} is not {kind} on voltage {name}")
    doubled = sorted({pin["args"][0] for pin in cell_pins(cell)} & {power, ground})
    if doubled:
        problems.append(f"{', '.join(doubled)} also declared as signal pins")
    unrelated = [pin["args"][0] for pin in cell_pins(cell)
                 if pin["attrs"].get("related_power_pin") != [power] or pin["attrs"].get("related_ground_pin") != [ground]]
    if unrelated:
        problems.append(f"{len(unrelated)} signal pins without related_power_pin {power} and related_ground_pin {ground} "
                        f"({', '.join(unrelated[:3])})")
    return problems


def check_lef(pins, clocks):
    problems = [f"{name} is USE {pins.get(name) or 'nothing'}, not USE CLOCK"
                for name in sorted(clocks) if pins.get(name) != "CLOCK"]
    problems += [f"{name} is USE CLOCK but no model has it as a clock"
                 for name, use in sorted(pins.items()) if use == "CLOCK" and name not in clocks]
    return problems


def drop_supply_pins(text, names):
    """write_timing_model writes the database's supply terminals as signal inputs without arcs"""
    for name in names:
        pattern = re.compile(r"^[ \t]*pin\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{[^{}]*\}[ \t]*\n", re.M)
        text, count = pattern.subn("", text)
        if count > 1:
            raise SupplyError(f"{count} signal pins named {name}")
        if count == 0 and re.search(r"^\s*pin\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)", text, re.M):
            raise SupplyError(f"the signal pin {name} holds groups, so it is not a bare supply terminal")
    return text


def edit_model(text, power, ground, voltage):
    if re.search(r"^\s*(voltage_map|pg_pin|related_power_pin)\b", text, re.M):
        raise SupplyError("the model already declares supplies")
    text = drop_supply_pins(text, (power, ground))
    text, count = NOMINAL.subn(lambda match: f"{match.group(0)}\n  voltage_map ({power}, {voltage:g});\n"
                                             f"  voltage_map ({ground}, 0);", text, count=1)
    if count != 1:
        raise SupplyError("no nom_voltage line to place voltage_map after")

    def pg_groups(match):
        indent = match.group(1) + "  "
        return (f"{match.group(0)}\n{indent}pg_pin ({power}) {{\n{indent}  voltage_name : {power};\n"
                f"{indent}  pg_type : primary_power;\n{indent}}}\n{indent}pg_pin ({ground}) {{\n"
                f"{indent}  voltage_name : {ground};\n{indent}  pg_type : primary_ground;\n{indent}}}")

    text, count = CELL.subn(pg_groups, text)
    if count != 1:
        raise SupplyError(f"{count} cell groups")
    return PIN.sub(lambda match: f"{match.group(0)}\n{match.group(1)}  related_power_pin : {power};\n"
                                 f"{match.group(1)}  related_ground_pin : {ground};", text)


def edit_lef(text, clocks):
    def mark(match):
        if match.group(1) not in clocks:
            return match.group(0)
        return re.sub(r"^(\s*USE\s+)SIGNAL(\s*;)", r"\1CLOCK\2", match.group(0), count=1, flags=re.M)

    return re.sub(r"^\s*PIN\s+(\S+)\s*$.*?^\s*END\s+\1\s*$", mark, text, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--model", action="append", required=True, metavar="CORNER=LIB",
                        help="a timing model of the level and its corner")
    parser.add_argument("--kit", required=True, help="the kit's NLDM folder, for each corner's nominal voltage")
    parser.add_argument("--check", action="store_true", help="check the files without editing them")
    args = parser.parse_args()
    label = f"handoff_supplies {Path(args.lef).stem}"
    try:
        models = {}
        for item in args.model:
            corner, _, path = item.partition("=")
            if corner not in CORNERS or not path:
                raise SupplyError(f"cannot read --model {item!r}")
            models[corner] = Path(path)
        lef = Path(args.lef)
        for path in [lef, *models.values()]:
            if not path.is_file():
                raise SupplyError(f"missing {path}")
        power, ground = supplies(lef_pins(lef.read_text()))
        voltages = {corner: kit_voltage(args.kit, corner) for corner in models}
        clocks = set()
        for path in models.values():
            clocks |= clock_pins(path.read_text())
        if not clocks:
            raise SupplyError("no model has a clock pin")
        if not args.check:
            for corner, path in models.items():
                path.write_text(edit_model(path.read_text(), power, ground, voltages[corner]))
            lef.write_text(edit_lef(lef.read_text(), clocks))
        problems = check_lef(lef_pins(lef.read_text()), clocks)
        for corner, path in models.items():
            problems += [f"{path.name}: {problem}" for problem in check_model(path.read_text(), power, ground,
                                                                              voltages[corner])]
    except (SupplyError, LibertyError, OSError) as error:
        print(f"{label}: FAIL: {error}")
        sys.exit(1)
    for problem in problems:
        print(f"{label}: FAIL: {problem}")
    if problems:
        sys.exit(1)
    summary = ", ".join(f"{corner} {voltages[corner]:g} V" for corner in models)
    print(f"{label}: {power} and {ground} declared in {len(models)} models ({summary}), "
          f"USE CLOCK on {', '.join(sorted(clocks))}")


if __name__ == "__main__":
    main()
