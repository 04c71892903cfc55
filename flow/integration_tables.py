#!/usr/bin/env python3
"""Tables of the integration notes"""

import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

FUNCTIONS = {
    "clk": "core clock, 941 ps",
    "rst_n": "core reset, active low, asynchronous",
    "in_valid": "input stream, beat valid",
    "in_last": "input stream, last beat of a block",
    "in_data": "input stream, four pixels",
    "in_ready": "input stream, beat accepted",
    "out_valid": "output stream, beat valid",
    "out_first": "output stream, first beat of a block",
    "out_last": "output stream, last beat of a block",
    "out_data": "output stream, four pixels",
    "out_tile": "output stream, tile of the beat",
    "out_ready": "output stream, beat accepted",
    "cfg_clk": "register-port clock, 5 ns",
    "cfg_rst_n": "register-port reset, active low, asynchronous",
    "cfg_req": "register port, request",
    "cfg_we": "register port, write",
    "cfg_addr": "register port, address",
    "cfg_wdata": "register port, write data",
    "cfg_ack": "register port, acknowledge",
    "cfg_rdata": "register port, read data",
    "scan_en": "scan shift enable, 0 in operation",
    "scan_in": "scan chain inputs",
    "scan_out": "scan chain outputs",
}

TILE_BANDS = {"bank0": "bank 0", "bank1": "bank 1"}


def table(header, rows):
    """An RST simple table."""
    columns = [header] + rows
    widths = [max(len(str(row[i])) for row in columns) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def at_commit(commit, path):
    return subprocess.run(["git", "show", f"{commit}:{path}"], check=True, capture_output=True, text=True).stdout


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise SystemExit(f"integration_tables: no SIZE in {path}")
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body).group(1)
        layer = re.search(r"LAYER (\w+)", body).group(1)
        box = [float(value) for value in re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body).groups()]
        pins.append({"name": name, "use": use, "layer": layer, "box": box})
    return float(size.group(1)), float(size.group(2)), pins


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def bus_range(names):
    bits = sorted(int(re.search(r"\[(\d+)\]$", name).group(1)) for name in names if name.endswith("]"))
    if not bits:
        return f"``{base_name(names[0])}``"
    return f"``{base_name(names[0])}[{bits[-1]}:{bits[0]}]``"


def top_pins(lef):
    width, height, pins = read_lef(lef)
    groups = {}
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        x0, y0, x1, y1 = pin["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        edge, position = min(
            (("west", y, x), ("east", y, width - x), ("south", x, y), ("north", x, height - y)), key=lambda item: item[2]
        )[:2]
        group = groups.setdefault((edge, base_name(pin["name"])), {"names": [], "positions": [], "layers": set()})
        group["names"].append(pin["name"])
        group["positions"].append(position)
        group["layers"].add(pin["layer"])
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for (edge, name), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["positions"]))):
        low, high = min(group["positions"]), max(group["positions"])
        where = f"{low:.2f}" if len(group["names"]) == 1 else f"{low:.2f} to {high:.2f}"
        rows.append([edge, bus_range(group["names"]), len(group["names"]), ", ".join(sorted(group["layers"])), where,
                     FUNCTIONS.get(name, "")])
    lines = [f"Outline {width:.3f} x {height:.3f} um, origin at the south-west corner.", ""]
    lines += table(["Edge", "Pins", "Count", "Layer", "Position (um)", "Function"], rows)
    return lines


def tile_pins(lef):
    width, height, pins = read_lef(lef)
    signals = sorted((pin for pin in pins if pin["use"] == "SIGNAL"), key=lambda pin: pin["box"][0])
    groups = []
    for pin in signals:
        name = base_name(pin["name"])
        x = (pin["box"][0] + pin["box"][2]) / 2
        for group in groups:
            if group["name"] == name:
                group["names"].append(pin["name"])
                group["high"] = x
                break
        else:
            groups.append({"name": name, "names": [pin["name"]], "low": x, "high": x, "layer": pin["layer"]})

    # Buses whose spans overlap are interleaved bit by bit and share a row.
    rows = []
    for group in groups:
        if rows and group["low"] < rows[-1]["high"] and group["name"].split("_")[0] == rows[-1]["band"]:
            rows[-1]["pins"].append(bus_range(group["names"]))
            rows[-1]["count"] += len(group["names"])
            rows[-1]["high"] = max(rows[-1]["high"], group["high"])
            continue
        band = group["name"].split("_")[0]
        rows.append({"band": band, "pins": [bus_range(group["names"])], "count": len(group["names"]),
                     "low": group["low"], "high": group["high"], "layer": group["layer"]})
    lines = [f"Tile outline {width:.2f} x {height:.2f} um, {len(signals)} signal pins on the south edge, west to east.", ""]
    body = []
    for row in rows:
        band = TILE_BANDS.get(row["band"], "middle")
        pins = " and ".join(row["pins"]) + (", bit by bit" if len(row["pins"]) > 1 else "")
        span = f"{row['low']:.2f}" if row["count"] == 1 else f"{row['low']:.2f} to {row['high']:.2f}"
        body.append([band, pins, row["count"], row["layer"], span])
    lines += table(["Band", "Pins", "Count", "Layer", "x (um)"], body)
    return lines


def macros(floorplan):
    rows = []
    for line in Path(floorplan).read_text().splitlines():
        match = re.match(r"\s+(u_\S+)\s+(dre_tile|fakeram_256x128)\s+(\S+)\s+\(([\d.]+) ([\d.]+)\) \(([\d.]+) ([\d.]+)\)", line)
        if match:
            name, master, orient, x0, y0, x1, y1 = match.groups()
            rows.append([f"``{name}``", master, orient, f"{float(x0):.2f}, {float(y0):.2f}", f"{float(x1):.2f}, {float(y1):.2f}"])
    if len(rows) != 24:
        raise SystemExit(f"integration_tables: {len(rows)} macros in {floorplan}, 24 expected")
    order = lambda row: (row[1] != "dre_tile", int(re.search(r"_(\d+)", row[0]).group(1)))
    return table(["Instance", "Master", "Orientation", "Lower left (um)", "Upper right (um)"], sorted(rows, key=order))


def channels(floorplan):
    rows = []
    for line in Path(floorplan).read_text().splitlines():
        match = re.match(r"\s+(pass|FAIL)\s+(north row|south row), (\S+) to (\S+): ([\d.]+) um", line)
        if match:
            rows.append(["between tile columns", f"{match.group(3)} to {match.group(4)}", f"{float(match.group(5)):.2f}"])
        match = re.match(r"\s+(pass|FAIL)\s+(u_sram_\d+)\.u_macro to (u_sram_\d+)\.u_macro: ([\d.]+) um", line)
        if match:
            rows.append(["between the pin sides of an SRAM pair", f"{match.group(2)} to {match.group(3)}",
                         f"{float(match.group(4)):.2f}"])
    return table(["Channel", "Between", "Width (um)"], rows)


def grid(commit, tile_commit):
    rows = []
    text = at_commit(commit, "flow/top/pdn.tcl")
    for grid_name, layer, options in re.findall(r"add_pdn_stripe -grid (\w+) -layer (\w+) (.*)", text):
        rows.append(["top, " + {"core": "core", "sram": "over each SRAM", "tile": "over each tile"}[grid_name], layer]
                    + stripe(options, {}))
    variables = dict(re.findall(r"^set (strap_\w+) ([\d.]+)", at_commit(tile_commit, "flow/tile/libraries.tcl"), re.M))
    text = at_commit(tile_commit, "flow/tile/pdn.tcl")
    for layer, options in re.findall(r"add_pdn_stripe -grid tile -layer (\w+) ((?:.*\\\n)*.*)", text):
        rows.append(["tile", layer] + stripe(options.replace("\\\n", " "), variables))
    return table(["Grid", "Layer", "Width (um)", "Spacing (um)", "Pitch (um)", "Offset (um)", "Kind"], rows)


def stripe(options, variables):
    def value(flag):
        match = re.search(rf"-{flag} (\S+)", options)
        if not match:
            return "-"
        word = match.group(1)
        return variables.get(word.lstrip("$"), word) if word.startswith("$") else word
    kind = "rails" if "-followpins" in options else "straps"
    return [value("width"), value("spacing"), value("pitch"), value("offset"), kind]


def bumps(commit):
    source = at_commit(commit, "flow/top/bumps.py")
    space = {"__name__": "bumps"}
    exec(source, space)
    vdd = space["rail_points"](space["VDD_FIRST"], 25.0, space["VDD_SPAN"])
    vss = space["rail_points"](space["VDD_FIRST"] + space["STRAP_PITCH"] / 2, 50.0, space["VSS_SPAN"])
    rows = [
        ["Bump pitch per rail", f"{space['BUMP_PITCH']:.0f} um"],
        ["Bump size", "16 um"],
        ["VSS bumps against VDD bumps", f"{space['STRAP_PITCH'] / 2:.0f} um east and {space['BUMP_PITCH'] / 2:.0f} um north"],
        ["Feed points a bump", f"{len(space['PAD_OFFSETS'])}, at {', '.join(f'{o:+.0f}' for o in space['PAD_OFFSETS'])} um along its M9 strap"],
        ["M9 straps per rail", f"{space['STRAPS']}, {space['STRAP_PITCH']:.0f} um apart"],
        ["First VDD strap", f"x = {space['VDD_FIRST']:.2f} um"],
        ["Feed points", f"{len(vdd)} on VDD, {len(vss)} on VSS"],
    ]
    return table(["Bump model", "Value"], rows)


def signoff_figures(path):
    return json.loads(Path(path).read_text())


def supply(tile_report, top_report, tile_run, top_run):
    rows = []
    for level, path, run, limits in (("tile", tile_report, tile_run, "signoff/dre_tile.limits.toml"),
                                     ("top", top_report, top_run, "signoff/dre.limits.toml")):
        share = tomllib.loads(Path(limits).read_text())["limits"]["ir_drop_pct"]
        report = signoff_figures(path)
        for item in report["checks"]["ir"]["items"]:
            match = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at \S+ \(([\d.]+), ([\d.]+)\)", item["text"])
            if not match:
                raise SystemExit(f"integration_tables: unread drop '{item['text']}' in {path}")
            drop, volts, x, y = (float(value) for value in match.groups())
            rail = item["name"].split("/")[1]
            verdict = "met" if drop <= share else "not met"
            label = "top, estimate" if level == "top" else level
            rows.append([label, rail, f"{drop:.2f}%", f"{volts:.2f}", f"{x:.1f}, {y:.1f}", f"{share}%", verdict, run])
    return table(["Level", "Rail", "Static drop", "mV", "Worst at (um)", "Share", "Verdict", "Run"], rows)


def power(tile_report, top_report, tile_run, top_run):
    rows = []
    for level, path, run in (("tile", tile_report, tile_run), ("top", top_report, top_run)):
        report = signoff_figures(path)
        figures = report["figures"]
        total = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
        corner = re.search(r"corner (\w+)", total).group(1)
        macros = f"{figures['macro_power_mw']:.1f}" if figures["macro_power_mw"] else "none"
        label = "top, estimate" if level == "top" else level
        rows.append([label, corner, f"{figures['power_mw']:.1f}", f"{figures['clock_power_mw']:.2f}",
                     f"{figures['leakage_power_mw']:.2f}", macros, f"{figures['workload_ns'] / 1000:.1f}", run])
    return table(["Level", "Corner", "Total (mW)", "Clock (mW)", "Leakage (mW)", "Tiles and SRAMs (mW)",
                  "Workload (us)", "Run"], rows)


def clocks(tile_clock, top_clock, tile_run, top_run):
    rows = []
    for level, path, run in (("tile", tile_clock, tile_run), ("top", top_clock, top_run)):
        text = Path(path).read_text()
        section = text.split("Clock arrival at the registers", 1)[1].split("\n\n", 2)[1]
        for line in section.splitlines()[1:]:
            clock, corner, count, low, mean, high, spread = line.split()
            rows.append([level, f"``{clock}``", corner.upper(), count, low, mean, high, spread, run])
    return table(["Level", "Clock", "Corner", "Registers", "Earliest (ps)", "Mean (ps)", "Latest (ps)", "Skew (ps)",
                  "Run"], rows)


def clock_slews(tile_report, top_report, tile_run, top_run):
    rows = []
    for level, path, run in (("tile", tile_report, tile_run), ("top", top_report, top_run)):
        for item in signoff_figures(path)["checks"]["clocks"]["items"]:
            if item["name"] == "slew/func/TT":
                match = re.match(r"([\d.]+) ps \(at most ([\d.]+)\), \S+; (\d+) of (\d+) pins over", item["text"])
                slew, limit, over, pins = match.groups()
                rows.append([level, slew, limit, f"{over} of {pins}", run])
    return table(["Level", "Worst register clock slew at TT (ps)", "Limit (ps)", "Pins over", "Run"], rows)


def views(report, top_run):
    rows = []
    for line in Path(report).read_text().splitlines():
        match = re.match(r"Optimism of the view at (\w+) \(ps\): setup ([\d.-]+), hold ([\d.-]+), latest clock to output "
                         r"([\d.-]+), earliest clock to output ([\d.-]+); without OCV within ([\d.]+)", line)
        if match:
            rows.append(list(match.groups()) + [top_run])
    if len(rows) != 3:
        raise SystemExit(f"integration_tables: {len(rows)} corners in {report}, 3 expected")
    return table(["Corner", "Setup (ps)", "Hold (ps)", "Latest clock to output (ps)", "Earliest clock to output (ps)",
                  "Without OCV, within (ps)", "Run"], rows)


def clock_pins(report, top_views, top_run):
    rows = []
    text = Path(report).read_text()
    for section in text.split("\nCorner ")[1:]:
        corner = section.split(":", 1)[0]
        transitions = dict(re.findall(r"(\w+) ([\d.]+)", re.search(r"as driver \(ps\): (.*)", section).group(1)))
        means = dict(re.findall(r"^(\w+)\s+mean\s+-\s+([\d.]+)", section, re.M))
        library = Path(top_views, f"dre_{corner.lower()}.lib").read_text()
        for clock in ("clk", "cfg_clk"):
            capacitance = re.search(rf'pin\("{clock}"\) \{{\s*direction : input;\s*clock : true;\s*capacitance : ([\d.]+);',
                                    library).group(1)
            rows.append([f"``{clock}``", corner, f"{float(capacitance):.2f}", transitions[clock], means[clock], top_run])
    if len(rows) != 6:
        raise SystemExit(f"integration_tables: {len(rows)} clock pin rows from {report}, 6 expected")
    rows.sort(key=lambda row: row[0] != "``clk``")
    return table(["Clock", "Corner", "Pin capacitance (fF)", "Transition with BUFx4 (ps)",
                  "Registers' mean from the pin (ps)", "Run"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--top-views", default="build/dre/views")
    parser.add_argument("--tile-lef", default="build/dre_tile/views/dre_tile.lef")
    parser.add_argument("--floorplan", default="runs/reports/dre/floorplan.txt")
    parser.add_argument("--top-clock", default="runs/reports/dre/clock.txt")
    parser.add_argument("--tile-clock", default="runs/reports/dre_tile/clock.txt")
    parser.add_argument("--views-report", default="runs/reports/dre/views.txt")
    parser.add_argument("--top-signoff", default="build/signoff/dre/report.json")
    parser.add_argument("--tile-signoff", default="build/signoff/dre_tile/report.json")
    parser.add_argument("--top-commit", required=True, help="commit of the top run, for its grid and bumps")
    parser.add_argument("--tile-commit", required=True, help="commit of the tile run, for its grid")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--tile-run", required=True)
    args = parser.parse_args()

    tables = {
        "views": lambda: views(args.views_report, args.top_run),
        "pins": lambda: top_pins(Path(args.top_views, "dre.lef")),
        "macros": lambda: macros(args.floorplan),
        "channels": lambda: channels(args.floorplan),
        "tile pins": lambda: tile_pins(args.tile_lef),
        "grid": lambda: grid(args.top_commit, args.tile_commit),
        "bumps": lambda: bumps(args.top_commit),
        "drop": lambda: supply(args.tile_signoff, args.top_signoff, args.tile_run, args.top_run),
        "power": lambda: power(args.tile_signoff, args.top_signoff, args.tile_run, args.top_run),
        "clocks": lambda: clocks(args.tile_clock, args.top_clock, args.tile_run, args.top_run),
        "clock slews": lambda: clock_slews(args.tile_signoff, args.top_signoff, args.tile_run, args.top_run),
        "clock pins": lambda: clock_pins(args.views_report, args.top_views, args.top_run),
    }

    # Replace each generated block between its markers.
    doc = Path(args.doc)
    text = doc.read_text()
    for name, make in tables.items():
        pattern = re.compile(rf"(^\.\. generated {name}\n)(.*?)(^\.\. end of generated {name}\n)", re.M | re.S)
        if not pattern.search(text):
            raise SystemExit(f"integration_tables: no block '{name}' in {doc}")
        lines = make()
        text = pattern.sub(lambda match: match.group(1) + "\n" + "\n".join(lines) + "\n\n" + match.group(3), text)
        print(f"integration_tables: {name}, {len(lines)} lines")
    doc.write_text(text)
    print(f"integration_tables: wrote {doc}")


if __name__ == "__main__":
    sys.exit(main())
