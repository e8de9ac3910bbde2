#!/usr/bin/env python3
"""Engine LEF drop-in check"""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from fractions import Fraction

SUPPLY_NETS = ("VDD", "VSS")
STRAP_LAYERS = ("M8", "M9")
LISTED = 10
LEF_BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "SITE", "LAYER", "VIA", "VIARULE",
              "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "SPACING"}
PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
WIRE_OPTIONS = {"SHAPE", "STYLE"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


def say(text):
    print(f"lef drop-in: {text}", flush=True)


def microns(value):
    if not isinstance(value, Fraction):
        return str(value)
    return f"{float(value):.6f}".rstrip("0").rstrip(".")


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def lef_number(token, scale, where):
    try:
        value = Fraction(Decimal(token))
    except (InvalidOperation, ValueError, OverflowError):
        raise InputError(f"{where}: {token!r} is not a number") from None
    if scale and (value * scale).denominator != 1:
        raise InputError(f"{where}: {token} is off the {microns(Fraction(1, scale))} um database grid")
    return value


def lef_statements(path):
    """Yield (line, words, closed) for every LEF statement, closed when it ended with a semicolon."""
    words = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split("#", 1)[0].replace(";", " ; ").split()
            if not tokens:
                continue
            if not words and tokens[0] in LEF_BLOCKS and ";" not in tokens:
                yield number, tokens, False
                continue
            for token in tokens:
                if not words:
                    start = number
                if token != ";":
                    words.append(token)
                elif words:
                    yield start, words, True
                    words = []
    if words:
        raise InputError(f"{path}:{start}: '{' '.join(words[:6])}' is cut off by the end of the file")


def read_lef(path):
    lef = {"path": path, "scale": None, "macros": []}
    statements = lef_statements(path)
    for line, words, closed in statements:
        where = f"{path}:{line}"
        if words[0] == "UNITS" and not closed:
            lef["scale"] = read_units(statements, path)
        elif words[0] == "MACRO" and not closed:
            if len(words) != 2:
                raise InputError(f"{where}: cannot parse '{' '.join(words)}'")
            lef["macros"].append(read_macro(statements, words[1], path, lef["scale"]))
        elif words == ["END", "LIBRARY"]:
            break
        elif words[0] == "END":
            raise InputError(f"{where}: unexpected '{' '.join(words)}'")
        elif words[0] in LEF_BLOCKS and not closed:
            skip_block(statements, words, path)

    # check the file holds one usable macro
    if not lef["macros"]:
        raise InputError(f"{path}: no MACRO found")
    if len(lef["macros"]) > 1:
        names = ", ".join(macro["name"] for macro in lef["macros"])
        raise InputError(f"{path}: {len(lef['macros'])} macros ({names}), one engine macro expected")
    macro = lef["macros"][0]
    if not macro["pins"]:
        raise InputError(f"{path}: MACRO {macro['name']} has no pins")
    if macro["size"] is None:
        raise InputError(f"{path}: MACRO {macro['name']} has no SIZE")
    for name, pin in macro["pins"].items():
        if not pin["ports"] or not any(pin["ports"]):
            raise InputError(f"{path}: PIN {name} has no port shapes")
    lef.update(macro)
    return lef


def read_units(statements, path):
    scale = None
    for line, words, closed in statements:
        if words == ["END", "UNITS"]:
            return scale
        if words[:2] == ["DATABASE", "MICRONS"]:
            if len(words) != 3 or not words[2].isdigit() or int(words[2]) == 0:
                raise InputError(f"{path}:{line}: cannot parse '{' '.join(words)}'")
            scale = int(words[2])
    raise InputError(f"{path}: UNITS is cut off by the end of the file")


def skip_block(statements, words, path):
    end = words[1] if len(words) > 1 else words[0]
    for line, words, closed in statements:
        if words[0] == "END" and words[1:2] == [end]:
            return
    raise InputError(f"{path}: {end} is cut off by the end of the file")


def read_macro(statements, name, path, scale):
    macro = {"name": name, "class": None, "foreign": None, "origin": (Fraction(0), Fraction(0)),
             "size": None, "pins": {}, "obs": None, "other": set()}
    for line, words, closed in statements:
        where = f"{path}:{line}"
        keyword = words[0]
        if keyword == "END" and not closed:
            if words[1:] != [name]:
                raise InputError(f"{where}: '{' '.join(words)}' inside MACRO {name}")
            return macro
        if keyword == "PIN" and not closed and len(words) == 2:
            if words[1] in macro["pins"]:
                raise InputError(f"{where}: PIN {words[1]} appears twice")
            macro["pins"][words[1]] = read_pin(statements, words[1], path, scale)
        elif words == ["OBS"] and not closed:
            macro["obs"] = read_obs(statements, path)
        elif keyword == "CLASS" and closed:
            macro["class"] = tuple(words[1:])
        elif keyword == "FOREIGN" and closed:
            macro["foreign"] = read_foreign(words, scale, where)
        elif keyword == "ORIGIN" and closed and len(words) == 3:
            macro["origin"] = tuple(lef_number(value, scale, where) for value in words[1:])
        elif keyword == "SIZE" and closed and len(words) == 4 and words[2] == "BY":
            macro["size"] = (lef_number(words[1], scale, where), lef_number(words[3], scale, where))
        elif closed and keyword not in ("ORIGIN", "SIZE"):
            macro["other"].add(" ".join(words))
        else:
            raise InputError(f"{where}: cannot parse '{' '.join(words)}' in MACRO {name}")
    raise InputError(f"{path}: MACRO {name} is cut off by the end of the file")


def read_foreign(words, scale, where):
    # fill in the default point and orientation
    if len(words) not in (2, 4, 5):
        raise InputError(f"{where}: cannot parse '{' '.join(words)}'")
    point = tuple(lef_number(value, scale, where) for value in words[2:4]) or (Fraction(0), Fraction(0))
    orientation = words[4] if len(words) == 5 else "N"
    return (words[1],) + point + (orientation,)


def read_pin(statements, name, path, scale):
    pin = {"direction": None, "use": None, "ports": [], "statements": set()}
    for line, words, closed in statements:
        where = f"{path}:{line}"
        keyword = words[0]
        if words == ["END", name] and not closed:
            return pin
        if words == ["PORT"] and not closed:
            pin["ports"].append(read_port(statements, name, path, scale))
        elif keyword == "DIRECTION" and closed and len(words) in (2, 3):
            pin["direction"] = " ".join(words[1:])
        elif keyword == "USE" and closed and len(words) == 2:
            pin["use"] = words[1]
        elif closed and (keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA")):
            pin["statements"].add(" ".join(words))
        else:
            raise InputError(f"{where}: cannot parse '{' '.join(words)}' in PIN {name}")
    raise InputError(f"{path}: PIN {name} is cut off by the end of the file")


def read_port(statements, name, path, scale):
    shapes = set()
    layer = None
    width = None
    for line, words, closed in statements:
        where = f"{path}:{line}"
        keyword = words[0]
        if words == ["END"] and not closed:
            return frozenset(shapes)
        if not closed:
            raise InputError(f"{where}: cannot parse '{' '.join(words)}' in a PORT of PIN {name}")
        if keyword == "LAYER" and len(words) >= 2:
            layer = " ".join(words[1:])
            continue
        if keyword == "CLASS" and len(words) == 2:
            shapes.add(("CLASS", words[1], None, ()))
            continue
        if keyword == "WIDTH" and len(words) == 2:
            width = lef_number(words[1], scale, where)
            continue

        # split off the mask number
        mask = None
        values = words[1:]
        if values[:1] == ["MASK"] and len(values) > 1:
            mask = values[1]
            values = values[2:]

        if keyword == "RECT" and layer and len(values) == 4:
            left, bottom, right, top = (lef_number(value, scale, where) for value in values)
            box = (min(left, right), min(bottom, top), max(left, right), max(bottom, top))
            shapes.add(("RECT", layer, mask, box))
        elif keyword == "POLYGON" and layer and len(values) >= 6 and len(values) % 2 == 0:
            shapes.add(("POLYGON", layer, mask, tuple(lef_number(value, scale, where) for value in values)))
        elif keyword == "PATH" and layer and width is not None and len(values) >= 4 and len(values) % 2 == 0:
            points = tuple(lef_number(value, scale, where) for value in values)
            shapes.add(("PATH", layer, mask, (width,) + points))
        elif keyword == "VIA" and len(values) == 3:
            point = tuple(lef_number(value, scale, where) for value in values[:2])
            shapes.add(("VIA", values[2], mask, point))
        else:
            raise InputError(f"{where}: cannot parse '{' '.join(words)}' in a PORT of PIN {name}")
    raise InputError(f"{path}: a PORT of PIN {name} is cut off by the end of the file")


def read_obs(statements, path):
    # keep the text only, because the section is never compared
    shapes = set()
    layer = None
    for line, words, closed in statements:
        if words == ["END"] and not closed:
            return shapes
        if words[0] == "LAYER":
            layer = " ".join(words[1:])
        else:
            shapes.add((layer, " ".join(words)))
    raise InputError(f"{path}: OBS is cut off by the end of the file")


def shape_text(shape):
    kind, layer, mask, values = shape
    text = f"{layer} {kind}" + (f" MASK {mask}" if mask else "")
    return text + "".join(f" {microns(value)}" for value in values)


def value_text(value):
    if value is None:
        return "none"
    if isinstance(value, tuple):
        return " ".join(microns(item) for item in value)
    return str(value)


def pin_counts(lef):
    supply = [name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    shapes = sum(len(port) for pin in lef["pins"].values() for port in pin["ports"])
    supply_shapes = sum(len(port) for name in supply for port in lef["pins"][name]["ports"])
    return len(lef["pins"]) - len(supply), supply, shapes, supply_shapes


def describe_lef(role, lef):
    signal, supply, shapes, supply_shapes = pin_counts(lef)
    width, height = lef["size"]
    obs = len(lef["obs"]) if lef["obs"] is not None else 0
    say(f"{role} MACRO {lef['name']}, {microns(width)} x {microns(height)} um, "
        f"{plural(signal, 'signal pin')}, supply pins {' '.join(supply) or 'none'}, "
        f"{plural(shapes, 'port shape')} ({supply_shapes} on supply pins), "
        f"OBS {plural(obs, 'shape')} ignored")


def shape_changes(reference, candidate):
    lost = sorted((shape_text(shape) for shape in reference - candidate))
    gained = sorted((shape_text(shape) for shape in candidate - reference))
    parts = []
    for label, texts in (("only in reference", lost), ("only in candidate", gained)):
        if texts:
            more = f" and {len(texts) - 2} more" if len(texts) > 2 else ""
            parts.append(f"{label} {', '.join(texts[:2])}{more}")
    return "; ".join(parts)


def compare_lefs(reference, candidate, differences, notes):
    # compare the outline
    for label, key in (("MACRO", "name"), ("CLASS", "class"), ("FOREIGN", "foreign"),
                       ("ORIGIN", "origin"), ("SIZE", "size")):
        if reference[key] != candidate[key]:
            differences.append(("outline", label, f"reference {value_text(reference[key])}, "
                                                  f"candidate {value_text(candidate[key])}"))

    # compare the pin names
    reference_pins = reference["pins"]
    candidate_pins = candidate["pins"]
    for name in reference_pins:
        if name not in candidate_pins:
            differences.append(("missing pin", name, "in the reference only"))
    for name in candidate_pins:
        if name not in reference_pins:
            differences.append(("extra pin", name, "in the candidate only"))

    # compare each pin
    for name, pin in reference_pins.items():
        other = candidate_pins.get(name)
        if other is None:
            continue
        for label, key in (("pin DIRECTION", "direction"), ("pin USE", "use")):
            if pin[key] != other[key]:
                differences.append((label, name, f"reference {pin[key]}, candidate {other[key]}"))
        shapes = frozenset().union(*pin["ports"])
        other_shapes = frozenset().union(*other["ports"])
        if shapes != other_shapes:
            differences.append(("pin shapes", name, shape_changes(shapes, other_shapes)))
        elif Counter(pin["ports"]) != Counter(other["ports"]):
            differences.append(("pin ports", name, f"same shapes grouped into {len(pin['ports'])} "
                                                   f"ports in reference, {len(other['ports'])} in candidate"))
        if pin["statements"] != other["statements"]:
            notes.append(f"PIN {name} differs in {', '.join(sorted(pin['statements'] ^ other['statements']))}")

    # note what is not compared
    if reference["scale"] != candidate["scale"]:
        notes.append(f"DATABASE MICRONS is {reference['scale']} in reference, {candidate['scale']} in candidate")
    if reference["other"] != candidate["other"]:
        notes.append(f"MACRO statements differ: {', '.join(sorted(reference['other'] ^ candidate['other']))}")
    if reference["obs"] != candidate["obs"]:
        count = len(reference["obs"] or ()), len(candidate["obs"] or ())
        notes.append(f"OBS differs ({count[0]} shapes in reference, {count[1]} in candidate), not compared")
    else:
        notes.append("OBS is the same in both, not compared")


class Tokens:
    def __init__(self, source, path):
        self.source = source
        self.path = path
        self.ahead = []
        self.line = 0

    def peek(self, offset=0):
        while len(self.ahead) <= offset:
            item = next(self.source, None)
            if item is None:
                return None
            self.ahead.append(item)
        return self.ahead[offset][1]

    def take(self):
        if self.peek() is None:
            raise InputError(f"{self.path}:{self.line}: SPECIALNETS is cut off by the end of the file")
        self.line, token = self.ahead.pop(0)
        return token

    def expect(self, token):
        found = self.take()
        if found != token:
            raise InputError(f"{self.where()}: expected {token!r}, found {found!r}")

    def where(self):
        return f"{self.path}:{self.line}"


def special_tokens(handle, number):
    # mark the end with a token that cannot occur in the section
    for number, line in enumerate(handle, number + 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if words[:2] == ["END", "SPECIALNETS"]:
            yield number, "END SPECIALNETS"
            return
        for word in words:
            yield number, word


def def_number(tokens, units):
    token = tokens.take()
    try:
        return Fraction(int(token), units)
    except ValueError:
        raise InputError(f"{tokens.where()}: {token!r} is not a DEF coordinate") from None


def read_point(tokens, units, previous):
    tokens.expect("(")
    point = []
    while tokens.peek() != ")":
        if tokens.peek() == "*" and previous is not None and len(point) < 2:
            tokens.take()
            point.append(previous[len(point)])
        else:
            point.append(def_number(tokens, units))
    tokens.take()
    if len(point) not in (2, 3):
        raise InputError(f"{tokens.where()}: a DEF point needs two coordinates and an optional extension")
    return tuple(point)


def read_wire(tokens, net, units):
    layer = tokens.take()
    width = def_number(tokens, units)
    path = []
    previous = None
    while True:
        token = tokens.peek()
        if token == "+" and tokens.peek(1) in WIRE_OPTIONS:
            for _ in range(3):
                tokens.take()
        elif token == "(":
            previous = read_point(tokens, units, previous)
            path.append(("point",) + previous)
        elif token in ("MASK", "VIRTUAL"):
            tokens.take()
            if token == "MASK":
                path.append(("MASK", tokens.take()))
            else:
                previous = read_point(tokens, units, previous)
                path.append(("VIRTUAL",) + previous)
        elif token == "RECT":
            tokens.take()
            tokens.expect("(")
            path.append(("RECT",) + tuple(def_number(tokens, units) for _ in range(4)))
            tokens.expect(")")
        elif token in ("NEW", "+", ";", None):
            break
        else:
            via = ["via", tokens.take()]
            if tokens.peek() in ORIENTATIONS:
                via.append(tokens.take())
            if tokens.peek() == "DO":
                via.extend(tokens.take() for _ in range(7))
            path.append(tuple(via))

    # let a plain path be written in either direction
    if path and all(step[0] == "point" for step in path):
        path = min(path, path[::-1])
    kind = "via" if any(step[0] == "via" for step in path) else "strap"
    return net, layer, kind, width, tuple(path)


def read_net_shape(tokens, net, units, keyword):
    layer = tokens.take()
    if keyword == "RECT":
        corners = [read_point(tokens, units, None)[:2] for _ in range(2)]
        (left, bottom), (right, top) = corners
        box = (min(left, right), min(bottom, top), max(left, right), max(bottom, top))
        return net, layer, "rect", None, (("point",) + box[:2], ("point",) + box[2:])
    points = []
    while tokens.peek() == "(":
        points.append(("point",) + read_point(tokens, units, points[-1][1:] if points else None))
    return net, layer, "polygon", None, tuple(points)


def read_special_net(tokens, net, units, shapes):
    while True:
        token = tokens.take()
        if token == ";":
            return
        if token == "(":
            while tokens.take() != ")":
                pass
            continue
        if token != "+":
            raise InputError(f"{tokens.where()}: unexpected {token!r} in special net {net}")
        keyword = tokens.take()
        records = []
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                tokens.take()
            records.append(read_wire(tokens, net, units))
            while tokens.peek() == "NEW":
                tokens.take()
                records.append(read_wire(tokens, net, units))
        elif keyword in ("RECT", "POLYGON"):
            records.append(read_net_shape(tokens, net, units, keyword))
        else:
            while tokens.peek() not in ("+", ";", None):
                tokens.take()
        shapes.update(record for record in records if record[1] in STRAP_LAYERS)


def read_straps(path):
    units = None
    with open(path) as handle:
        number = 0
        for number, line in enumerate(handle, 1):
            stripped = line.lstrip()
            if stripped.startswith("UNITS "):
                words = stripped.split()
                if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit() or int(words[3]) == 0:
                    raise InputError(f"{path}:{number}: cannot parse '{stripped.strip()}'")
                units = int(words[3])
            elif stripped.startswith("SPECIALNETS "):
                break
        else:
            raise InputError(f"{path}: no SPECIALNETS section")
        if units is None:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS ahead of SPECIALNETS")

        # parse the supply nets and skip the rest
        tokens = Tokens(special_tokens(handle, number), path)
        shapes = set()
        while True:
            token = tokens.take()
            if token == "END SPECIALNETS":
                break
            if token != "-":
                raise InputError(f"{tokens.where()}: expected '-' ahead of a special net, found {token!r}")
            net = tokens.take()
            if net in SUPPLY_NETS:
                read_special_net(tokens, net, units, shapes)
            else:
                while tokens.take() != ";":
                    pass
    return shapes


def strap_counts(shapes):
    counts = Counter((net, layer, kind) for net, layer, kind, width, path in shapes)
    parts = []
    for net in SUPPLY_NETS:
        for layer in STRAP_LAYERS:
            parts.append(f"{net} {layer} {counts[net, layer, 'strap']}/{counts[net, layer, 'via']}")
    return counts, ", ".join(parts)


def step_text(step):
    label, *values = step
    text = " ".join(microns(value) for value in values)
    return f"({text})" if label == "point" else f"{label} {text}"


def strap_text(record):
    net, layer, kind, width, path = record
    size = f" width {microns(width)}" if width is not None else ""
    return f"{kind}{size} " + " ".join(step_text(step) for step in path)


def compare_straps(reference, candidate, differences):
    for label, only in (("only in reference", reference - candidate), ("only in candidate", candidate - reference)):
        for record in sorted(only, key=lambda record: (record[0], record[1], strap_text(record))):
            differences.append(("supply strap", f"{record[0]} {record[1]}", f"{label} {strap_text(record)}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LEF of the released engine")
    parser.add_argument("--candidate", required=True, help="LEF of the engine to drop in")
    parser.add_argument("--reference-def", help="DEF of the released engine")
    parser.add_argument("--candidate-def", help="DEF of the engine to drop in")
    args = parser.parse_args()
    if bool(args.reference_def) != bool(args.candidate_def):
        parser.error("--reference-def and --candidate-def must be given together")

    differences = []
    notes = []
    summary = []
    try:
        # read both abstracts
        lefs = {}
        for role, path in (("reference", args.reference), ("candidate", args.candidate)):
            say(f"reading {role} LEF {path}")
            lefs[role] = read_lef(path)
            describe_lef(role, lefs[role])

        # compare outline and pins
        say("comparing outline, pins and port shapes")
        compare_lefs(lefs["reference"], lefs["candidate"], differences, notes)
        for role, lef in lefs.items():
            signal, supply, shapes, supply_shapes = pin_counts(lef)
            summary.append(f"{role} {plural(signal + len(supply), 'pin')}, "
                           f"{plural(shapes, 'port shape')}, {supply_shapes} on {' '.join(supply) or 'no supply pins'}")

        # compare the upper supply straps
        if args.reference_def:
            straps = {}
            for role, path in (("reference", args.reference_def), ("candidate", args.candidate_def)):
                say(f"reading {role} DEF {path}")
                straps[role] = read_straps(path)
                counts, text = strap_counts(straps[role])
                say(f"{role} {' '.join(SUPPLY_NETS)} on {' '.join(STRAP_LAYERS)} (straps/vias): {text}")
                summary.append(f"{role} {plural(len(straps[role]), 'supply shape')} on "
                               f"{' '.join(STRAP_LAYERS)}: {text} (straps/vias)")
            for net in SUPPLY_NETS:
                if not any(record[0] == net for record in straps["reference"]):
                    raise InputError(f"{args.reference_def}: no {net} shapes on {' '.join(STRAP_LAYERS)}")
            say(f"comparing {' '.join(SUPPLY_NETS)} shapes on {' '.join(STRAP_LAYERS)}")
            compare_straps(straps["reference"], straps["candidate"], differences)
        else:
            notes.append(f"no DEFs given, supply straps on {' '.join(STRAP_LAYERS)} not compared")
    except (InputError, OSError, UnicodeDecodeError) as error:
        say(f"FAIL, {error}")
        return 2

    # report the summary and differences
    for line in summary:
        say(f"compared {line}")
    for note in notes:
        say(f"note: {note}")
    kinds = list(dict.fromkeys(kind for kind, name, detail in differences))
    for kind in kinds:
        entries = [(name, detail) for found, name, detail in differences if found == kind]
        say(f"{kind}: {plural(len(entries), 'difference')}")
        for name, detail in entries[:LISTED]:
            say(f"  {name}: {detail}")
        if len(entries) > LISTED:
            say(f"  and {len(entries) - LISTED} more")

    if differences:
        counts = ", ".join(f"{kind} {sum(1 for found, _, _ in differences if found == kind)}" for kind in kinds)
        say(f"FAIL, {plural(len(differences), 'difference')} ({counts})")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
