import re
import subprocess
from pathlib import Path

SETTINGS_DUMP = """
source [lindex $argv 0]
foreach name [lsort [info vars]] {
    if {[array exists $name] || $name in {argv argv0 argc tcl_interactive auto_path env tcl_library tcl_patchLevel tcl_version tcl_pkgPath tcl_platform errorInfo errorCode}} {
        continue
    }
    puts "$name\\t[string map {\\n { }} [set $name]]"
}
"""


def read_settings(path, environment=None):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=True, env=environment)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "CORE", "pins": set()}
            elif name and words[:1] == ["SIZE"]:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"]:
                cells[name]["class"] = words[1]
            elif name and words[:1] == ["PIN"]:
                cells[name]["pins"].add(words[1])
    return cells


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    return parse_def(Path(path).read_text())


def parse_def(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    heights = sorted({row[1] for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
    rows = [(x0, y0, x1, y0 + row_height) for x0, y0, x1 in rows]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        entry = {"master": words[2], "status": None, "location": None, "orient": None}
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            entry["status"] = placed.group(1)
            entry["location"] = (int(placed.group(2)) / units, int(placed.group(3)) / units)
            entry["orient"] = placed.group(4)
        components[words[1]] = entry

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        entry = {"net": words[words.index("+") + 2] if "NET" in words else None, "layer": None, "location": None}
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if layer:
            entry["layer"] = layer.group(1)
        if placed:
            entry["location"] = (int(placed.group(2)) / units, int(placed.group(3)) / units)
        entry["special"] = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        pins[words[1]] = entry

    nets = {}
    for statement in def_statements(text, "NETS"):
        words = statement.split()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[words[1]] = connections
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        nets[words[1]] = (connections, layers)

    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def bus_bits(pins, names):
    bits = []
    for name in names:
        found = []
        for pin in pins:
            match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", pin)
            if pin == name:
                found.append((-1, pin))
            elif match and match.group(1) == name:
                found.append((int(match.group(2)), pin))
        bits.extend(pin for _, pin in sorted(found))
    return bits
