# ============================================================================
# settings.py : read the flow's Tcl settings and LEF sizes
# ============================================================================

import re
import subprocess
from pathlib import Path

# Sources the settings in tclsh and prints every global variable on a line
# of its own: name, kind (scalar or array) and value, with runs of white
# space (line breaks in lists) made one space.
DUMP = r"""
source [lindex $argv 0]
foreach name [lsort [info globals]] {
    if {$name in {argv argv0 argc env tcl_interactive tcl_library tcl_patchLevel
                  tcl_version tcl_platform auto_path auto_index errorInfo errorCode tcl_pkgPath}} {
        continue
    }
    if {[array exists $name]} {
        puts [list $name array [regsub -all {\s+} [array get $name] " "]]
    } else {
        puts [list $name scalar [regsub -all {\s+} [set $name] " "]]
    }
}
"""


def read_settings(path):
    """Global variables of a Tcl settings file, as strings or dicts."""
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=DUMP, capture_output=True,
                            text=True, check=False)
    if result.returncode != 0:
        raise SystemExit(f"settings: tclsh could not read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, kind, value = tcl_list(line)
        values[name] = dict(pairs(tcl_list(value))) if kind == "array" else value
    return values


def tcl_list(text):
    """Splits a Tcl list (braces and backslashes, no substitution)."""
    items, index = [], 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            items.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 2 if text[index] == "\\" else 1
            items.append(re.sub(r"\\(.)", r"\1", text[start:index]))
    return items


def pairs(items):
    return [(items[i], items[i + 1]) for i in range(0, len(items), 2)]


def tcl_dict(text):
    return dict(pairs(tcl_list(text)))


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
def lef_macros(paths):
    """Size (um), CLASS and pin directions of every MACRO and SITE in the LEF files."""
    found = {}
    for path in paths:
        name, pin, skip = None, None, False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skip = True
            elif skip:
                skip = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
                name = words[1]
                found[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[:2] == ["END", name]:
                name = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                found[name]["pins"][pin] = ""
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[0] == "DIRECTION":
                found[name]["pins"][pin] = words[1]
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                found[name]["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "CLASS" and not found[name]["class"]:
                found[name]["class"] = words[1]
    return found


def lef_sizes(paths):
    return {name: item["size"] for name, item in lef_macros(paths).items() if item["size"]}


def lef_classes(paths):
    return {name: item["class"] for name, item in lef_macros(paths).items()}


def macro_view(settings, master, kind):
    for folder in (settings["sram_dir"], settings["platform_dir"]):
        path = Path(folder) / kind / f"{master}.{kind}"
        if path.exists():
            return path
    raise SystemExit(f"settings: no {kind} view of {master}")


def lef_files(settings):
    masters = sorted(set(tcl_dict(settings["macro_masters"]).values()))
    return [settings["tech_lef"], settings["cell_lef"]] + [macro_view(settings, m, "lef") for m in masters]
