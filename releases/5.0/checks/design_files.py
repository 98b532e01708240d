# Readers for LEF, DEF and gate netlists

import os
import re
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fake(ram|regfile)")
NO_FUNCTION = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class DesignFileError(Exception):
    pass


def kit_lefs():
    lefs = os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
    if not lefs:
        platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lef"
        lefs = sorted(str(path) for path in platform.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += sorted(str(path) for path in platform.glob("fake*.lef"))
    if not lefs:
        raise DesignFileError("no LEF files: set CELL_LEFS and MACRO_LEFS or PLATFORM_DIR")
    return lefs


def kind_of(master):
    if STANDARD_CELL.search(master):
        return "no function" if NO_FUNCTION.match(master) else "cell"
    if MACRO.match(master):
        return "macro"
    return None


# LEF masters and sites
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = pin = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END":
                site = None
            elif words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": None, "class": "", "pins": {}}
            elif master is None:
                continue
            elif words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[master]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
                masters[master]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                masters[master]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[master]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    if not masters:
        raise DesignFileError(f"no MACRO in {', '.join(paths)}")
    return masters, sites


# DEF statements, one list of words each
def def_statements(path):
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS", "REGIONS"):
                section = words[0]
            elif words[0] in ("UNITS", "DIEAREA", "ROW", "DESIGN"):
                yield "HEAD", words
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        statement.extend(words)
        if statement[-1] == ";":
            yield section, statement
            statement = []


def read_def(path, nets=False):
    design = {"name": None, "dbu": None, "die": None, "rows": [], "components": {}, "status": {}, "pins": {},
              "nets": {}}
    for section, words in def_statements(path):
        if section == "HEAD":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = numbers[0]
            elif words[0] == "DIEAREA":
                design["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                # ROW name site x y orientation DO columns BY rows STEP dx dy
                x, y, columns, rows, step_x, step_y = numbers[:6]
                design["rows"].append((words[2], x, y, columns, rows, step_x, step_y))
        elif section == "COMPONENTS":
            if len(words) < 3 or words[0] != "-":
                raise DesignFileError(f"{path}: can't read the component '{' '.join(words[:6])}'")
            location = status = None
            for k, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    location = (int(words[k + 2]), int(words[k + 3]), words[k + 5])
                    status = word
            design["components"][unescape(words[1])] = (words[2], location)
            design["status"][unescape(words[1])] = status
        elif section == "PINS":
            try:
                design["pins"][unescape(words[1])] = read_pin(words)
            except (ValueError, IndexError, KeyError):
                raise DesignFileError(f"{path}: can't read the pin '{' '.join(words[:12])}'")
        elif section == "NETS" and nets:
            # Take the connections ahead of the first option, since routed wires also hold points in parentheses
            head = words.index("+") if "+" in words else len(words)
            members = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[:head]))
            design["nets"][unescape(words[1])] = [(unescape(inst), pin) for inst, pin in members]
    if design["dbu"] is None or not design["components"]:
        raise DesignFileError(f"{path}: no UNITS or no COMPONENTS")
    return design


def unescape(name):
    return name.replace("\\", "")


# Turn a point of a master or pin by a DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


# A pin's net, direction and shapes, placed
def read_pin(words):
    pin = {"net": None, "direction": None, "use": "SIGNAL", "boxes": []}
    shapes = []
    for k, word in enumerate(words):
        if word != "+" or k + 1 >= len(words):
            continue
        option = words[k + 1]
        if option == "NET":
            pin["net"] = unescape(words[k + 2])
        elif option == "DIRECTION":
            pin["direction"] = words[k + 2]
        elif option == "USE":
            pin["use"] = words[k + 2]
        elif option == "LAYER":
            numbers = [int(number) for number in re.findall(r"-?\d+", " ".join(
                words[words.index("(", k):words.index(")", words.index(")", k) + 1) + 1]))]
            shapes.append(numbers[:4])
        elif option in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[k + 3]), int(words[k + 4]), words[k + 6]
            for x0, y0, x1, y1 in shapes:
                (ax, ay), (bx, by) = ORIENTATIONS[orientation](x0, y0), ORIENTATIONS[orientation](x1, y1)
                pin["boxes"].append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            shapes = []
    return pin


# Gate netlist tokens: escaped names, names, sized constants and punctuation
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.=:#]")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    tokens = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise DesignFileError(f"{path}: can't read '{gap.strip()[:40]}'")
        tokens.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise DesignFileError(f"{path}: can't read '{text[position:].strip()[:40]}'")
    return tokens


def net_name(tokens):
    # A connection is a name, a bit of a bus, a constant, a concatenation of these, or nothing
    if not tokens:
        return None
    if tokens[0] == "{" and tokens[-1] == "}":
        bits = []
        part = []
        for token in tokens[1:-1] + [","]:
            if token == ",":
                bits.append(net_name(part))
                part = []
            else:
                part.append(token)
        return tuple(bits)
    name = tokens[0].lstrip("\\")
    if len(tokens) == 1:
        return name
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    raise DesignFileError(f"can't read the connection '{' '.join(tokens[:8])}'")


def read_netlist(path):
    modules = {}
    statements = []
    statement = []
    for token in tokens_of(path):
        statement.append(token)
        if token == ";" or (token in ("endmodule",) and len(statement) == 1):
            statements.append(statement)
            statement = []
    module = None
    for statement in statements:
        head = statement[0]
        if head == "module":
            name = statement[1].lstrip("\\")
            module = {"name": name, "ports": {}, "instances": {}, "assigns": []}
            modules[name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise DesignFileError(f"{path}: '{' '.join(statement[:4])}' outside a module")
        elif head in ("input", "output", "inout"):
            width = None
            names = statement[1:-1]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for port in (word for word in names if word != ","):
                module["ports"][port.lstrip("\\")] = (head, width)
        elif head in KEYWORDS:
            continue
        elif head == "assign":
            equal = statement.index("=")
            module["assigns"].append((net_name(statement[1:equal]), net_name(statement[equal + 1:-1])))
        else:
            master, instance = head.lstrip("\\"), statement[1].lstrip("\\")
            if statement[2] != "(":
                raise DesignFileError(f"{path}: can't read the instance '{' '.join(statement[:6])}'")
            pins = {}
            k = 3
            while statement[k] == ".":
                pin = statement[k + 1]
                depth = 0
                end = k + 2
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = net_name(statement[k + 3:end])
                k = end + 1
                if statement[k] == ",":
                    k += 1
            if statement[k:] != [")", ";"]:
                raise DesignFileError(f"{path}: can't read the connections of {instance}")
            module["instances"][instance] = (master, pins)
    if not modules:
        raise DesignFileError(f"{path}: no module")
    return modules


def netlist_top(modules):
    used = {master for module in modules.values() for master, _ in module["instances"].values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise DesignFileError(f"the netlist has {len(tops)} top modules: {', '.join(tops[:4])}")
    return tops[0]


# Every leaf instance of a netlist, flattened through its own modules
def leaf_instances(modules, top=None, prefix=""):
    top = top or netlist_top(modules)
    for name, (master, pins) in modules[top]["instances"].items():
        if master in modules:
            yield from leaf_instances(modules, master, f"{prefix}{name}/")
        else:
            yield f"{prefix}{name}", master, pins
