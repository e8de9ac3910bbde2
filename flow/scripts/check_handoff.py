#!/usr/bin/env python3
"""Hand-off views of a level."""

import argparse
import hashlib
import json
import mmap
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
LIB_PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', re.M)
LIB_NAME = re.compile(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)", re.M)
SUPPLIES = {"VDD", "VSS"}


def netlist_ports(path, level):
    """Return the port bits of the level's module."""
    text = path.read_text()
    start = re.search(rf"^module\s+{re.escape(level)}\s*\(", text, re.M)
    if not start:
        return None
    end = text.find("endmodule", start.end())
    ports = set()
    for match in PORT.finditer(text, start.end(), end):
        _, high, low, name = match.groups()
        if high is None:
            ports.add(name)
        else:
            high, low = int(high), int(low)
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
    return ports


def compare_pins(found, ports):
    """Describe the ports missing from a view and the pins it adds."""
    missing = sorted(ports - found)
    extra = sorted(found - ports - SUPPLIES)
    faults = []
    if missing:
        faults.append(f"lacks {len(missing)} of the netlist's ports ({', '.join(missing[:4])})")
    if extra:
        faults.append(f"has {len(extra)} pins that the netlist lacks ({', '.join(extra[:4])})")
    return faults


def check_gds(path, level, ports):
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            return ["no GDS header"], ""
        name = level.encode()
        if len(name) % 2:
            name += b"\x00"
        record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
        if data.find(record) < 0:
            return [f"no structure {level}"], ""
    return [], f"structure {level}"


def check_lef(path, level, ports):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(level)}\s*$(.*?)^END\s+{re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        return [f"no macro {level}"], ""
    pins = set(LEF_PIN.findall(macro.group(1)))
    supplies = " ".join(sorted(pins & SUPPLIES)) or "no supply pins"
    return compare_pins(pins, ports), f"macro {level}, {len(pins - SUPPLIES)} signal pins, {supplies}"


def check_lib(path, level, ports):
    text = path.read_text()
    faults = []
    library = LIB_NAME.search(text)
    if not library or library.group(1) != path.stem:
        faults.append(f"library is not named {path.stem}")
    cells = LIB_CELL.findall(text)
    if cells != [level]:
        return faults + [f"cells {cells}, expected {level} alone"], ""
    pins = set(LIB_PIN.findall(text))
    arcs = len(re.findall(r"^\s*timing\s*\(", text, re.M))
    if arcs == 0:
        faults.append("no timing arcs")
    return faults + compare_pins(pins, ports), f"cell {level}, {len(pins)} pins, {arcs} arcs"


def check_netlist(path, level, ports):
    return [], f"module {level}, {len(ports)} port bits"


def check_spef(path, level, ports):
    with open(path, errors="replace") as stream:
        head = stream.read(4096)
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    if not design or design.group(1) != level:
        return [f"*DESIGN is not {level}"], ""
    return [], f"design {level}"


def check_sdc(path, level, ports):
    clocks = re.findall(r"^\s*create_clock\b", path.read_text(), re.M)
    if not clocks:
        return ["no create_clock"], ""
    return [], f"{len(clocks)} create_clock commands"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_signoff(report_path, folder):
    """Match the final layouts that the sign-off run read against those handed off."""
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        return [f"sign-off report {report_path} cannot be read: {error}"], ""
    faults = []
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if "/final/" in name}
    if not layouts:
        faults.append(f"{report_path} lists no final layout")
    for name, digest in sorted(layouts.items()):
        # take the hand-off copy where the folder holds one
        path = folder / Path(name).name
        if not path.is_file():
            path = Path(name)
        if not path.is_file():
            faults.append(f"{name}, read by the sign-off run, is gone")
        elif sha256(path) == digest:
            continue
        elif path == Path(name):
            faults.append(f"{name} changed after the sign-off run")
        else:
            faults.append(f"{path} is not the {name} that the sign-off run read")
    return faults, f"verdict {report.get('verdict')}, read the same {len(layouts)} final layout files"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design name")
    parser.add_argument("--folder", required=True, type=Path, help="hand-off folder of the level")
    parser.add_argument("--corners", required=True, help="corner names, such as 'SS TT FF'")
    parser.add_argument("--signoff", required=True, help="report.json of the run that wrote the SPEF")
    args = parser.parse_args()

    level = args.level
    corners = args.corners.split()
    checks = [(f"{level}.v", check_netlist), (f"{level}.gds", check_gds), (f"{level}.lef", check_lef),
              (f"{level}.sdc", check_sdc)]
    checks += [(f"{level}_{corner}.lib", check_lib) for corner in corners]
    checks += [(f"{level}_{corner}.spef", check_spef) for corner in corners]

    # read the ports from the final netlist
    netlist = args.folder / f"{level}.v"
    ports = netlist_ports(netlist, level) if netlist.is_file() else None
    if not ports:
        print(f"handoff: FAIL, {netlist} holds no module {level} with ports")
        return 1

    # check every file of the folder
    failed = []
    for name, check in checks:
        path = args.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            faults, summary = ["missing or empty"], ""
        else:
            faults, summary = check(path, level, ports)
        if faults:
            failed.append(name)
            print(f"handoff: {name}: FAIL, {'; '.join(faults)}")
        else:
            print(f"handoff: {name}: {summary}")

    # check that the SPEF belongs to these layouts
    faults, summary = check_signoff(args.signoff, args.folder)
    if faults:
        failed.append("sign-off run")
        for fault in faults:
            print(f"handoff: sign-off run: FAIL, {fault}")
    else:
        print(f"handoff: sign-off run: {summary}")

    if failed:
        print(f"handoff: {level}: FAIL ({', '.join(failed)})")
        return 1
    print(f"handoff: {level}: PASS, {len(checks)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
