#!/usr/bin/env python3
# Changed registers and their fan-in cones
#
# The registers whose next state changes are found on the RTL: both designs are
# elaborated and flattened by Yosys, and the fan-in cone of every register bit
# is hashed by structure, with other registers, ports and constants as leaves.
# A bit whose hash differs is changed. Its cone is then taken from the gate
# netlist of the patched design, down to register and macro outputs, ports
# and constants, and written out for the database patch.

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
          "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
REGISTER_TYPES = {"$dff", "$adff", "$aldff", "$dffsr", "$dffe", "$adffe", "$aldffe", "$dffsre", "$sdff", "$sdffe",
                  "$sdffce", "$dlatch", "$adlatch", "$dlatchsr"}
# cells whose outputs end a gate-level cone
STATE_CELL = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_IHPSG13)")
BUFFER_CELL = re.compile(r"^sg13g2_buf_\d+$")
# a flop of the netlist, named after its register bit and flop type
FLOP_NAME = re.compile(r"^(.*)\$_[A-Z]+_[A-Z0-9]+_$")


def libraries():
    stdcell = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    srams = [os.path.join(SRAM_LIB, f"{name}_typ_1p20V_25C.lib") for name in MACROS]
    for path in [stdcell] + srams:
        if not os.path.exists(path):
            sys.exit(f"eco_cones: FAIL  library {path} not found")
    return [stdcell] + srams


def yosys(script, log):
    print(f"eco_cones: yosys, log {log}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"eco_cones: FAIL  yosys exit {status}, see {log}")


def elaborate(design_path, out, label):
    """Flattened RTL of a design.json as Yosys JSON."""
    design = json.load(open(design_path))
    base = os.path.dirname(os.path.abspath(design_path))
    files = [os.path.join(base, name) for name in design["files"]]
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        sys.exit(f"eco_cones: FAIL  {label} design files missing: {missing[:3]}")
    target = os.path.join(out, f"{label}_rtl.json")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    script = "; ".join([
        " ".join(f"read_liberty -lib {path}" for path in libraries()).replace(" read_liberty", "; read_liberty"),
        f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top {design['top']} {blackboxes} " + " ".join(files),
        f"hierarchy -top {design['top']}", "proc", "flatten", "opt_clean", f"write_json {target}"])
    yosys(script, os.path.join(out, f"{label}_rtl.log"))
    return json.load(open(target))["modules"][design["top"]]


def bit_names(module):
    """Readable names of every named signal bit."""
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            position = (len(bits) - 1 - index if upto else index) + offset
            label = name if len(bits) == 1 and offset == 0 else f"{name}[{position}]"
            names.setdefault(bit, []).append(label)
    return names


def register_name(labels, cell_name):
    """Name of a register bit in the scope of its cell, as synthesis names the flop."""
    scope = re.sub(r"^\$\w+\$", "", cell_name)
    scope = scope[:scope.rfind(".") + 1]
    inside = [label for label in labels if label.startswith(scope) and "." not in label[len(scope):]]
    return sorted(inside or labels, key=lambda label: (label.count("."), len(label), label))[0]


def vector_name(label):
    return re.sub(r"\[\d+\]$", "", label)


def register_hashes(module):
    """Hash of the next-state cone of every register bit, by its name."""
    cells = module["cells"]
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name, index)
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][port]):
                    drivers[bit] = ("cell", name, port, index)
    names = bit_names(module)
    cell_memo = {}
    bit_memo = {}

    def parameters(cell):
        return sorted((key, str(value)) for key, value in cell.get("parameters", {}).items())

    def bit_hash(bit):
        if isinstance(bit, str):
            return "const:" + bit
        if bit in bit_memo:
            return bit_memo[bit]
        driver = drivers.get(bit)
        if driver is None:
            value = "undriven"
        elif driver[0] == "port":
            value = f"port:{driver[1]}[{driver[2]}]"
        else:
            cell = cells[driver[1]]
            if cell["type"] in REGISTER_TYPES or cell["type"] in MACROS or not cell["type"].startswith("$"):
                labels = names.get(bit)
                label = register_name(labels, driver[1]) if labels else driver[1] + "." + driver[2]
                value = f"state:{cell['type']}:{label}"
            else:
                value = hashlib.sha1(f"{cell_hash(driver[1])}:{driver[2]}:{driver[3]}".encode()).hexdigest()
        bit_memo[bit] = value
        return value

    def cell_hash(name):
        if name in cell_memo:
            return cell_memo[name]
        cell = cells[name]
        parts = [cell["type"], repr(parameters(cell))]
        for port in sorted(cell["connections"]):
            if cell.get("port_directions", {}).get(port) == "input":
                parts.append(port + "=" + ",".join(bit_hash(bit) for bit in cell["connections"][port]))
        value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        cell_memo[name] = value
        return value

    found = {}
    for name, cell in cells.items():
        if cell["type"] not in REGISTER_TYPES:
            continue
        controls = [port for port in sorted(cell["connections"]) if port not in ("D", "Q")
                    and cell.get("port_directions", {}).get(port) == "input"]
        shared = "|".join(port + "=" + ",".join(bit_hash(bit) for bit in cell["connections"][port]) for port in controls)
        for index, bit in enumerate(cell["connections"]["Q"]):
            if bit not in names:
                continue
            label = register_name(names[bit], name)
            data = bit_hash(cell["connections"]["D"][index])
            found[label] = hashlib.sha1(f"{cell['type']}|{parameters(cell)}|{shared}|{data}".encode()).hexdigest()
    return found


def gate_netlist(path, out):
    target = os.path.join(out, "netlist.json")
    script = "; ".join([f"read_liberty -lib {lib}" for lib in libraries()] +
                       [f"read_verilog {path}", "hierarchy -top mdm_top", f"write_json {target}"])
    yosys(script, os.path.join(out, "netlist.log"))
    return json.load(open(target))["modules"]["mdm_top"]


def cone_patch(module, registers, prefix):
    """New cells and nets that rebuild the D input of each changed register."""
    cells = module["cells"]
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name, index)
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = ("cell", name, port)
    nets = {}
    copied = {}
    order = []

    def net_of(bit):
        """Net key of a bit, following buffers, after copying its driver."""
        while True:
            if isinstance(bit, str):
                if bit not in ("0", "1"):
                    sys.exit(f"eco_cones: FAIL  constant {bit} in a cone")
                key = f"const{bit}"
                nets[key] = {"kind": "const", "value": int(bit)}
                return key
            driver = drivers.get(bit)
            if driver is None:
                sys.exit(f"eco_cones: FAIL  undriven bit {bit} in a cone")
            if driver[0] == "port":
                key = f"port:{driver[1]}[{driver[2]}]"
                nets[key] = {"kind": "port", "name": driver[1], "bit": driver[2],
                             "width": len(module["ports"][driver[1]]["bits"])}
                return key
            cell = cells[driver[1]]
            if BUFFER_CELL.match(cell["type"]):
                bit = cell["connections"]["A"][0]
                continue
            if STATE_CELL.match(cell["type"]):
                key = f"pin:{driver[1]}/{driver[2]}"
                nets[key] = {"kind": "pin", "inst": driver[1], "pin": driver[2]}
                return key
            copy(driver[1])
            return f"new:{driver[1]}/{driver[2]}"

    def copy(name):
        if name in copied:
            return
        copied[name] = None
        cell = cells[name]
        pins = {}
        for port, direction in sorted(cell["port_directions"].items()):
            bits = cell["connections"].get(port, [])
            if len(bits) != 1:
                sys.exit(f"eco_cones: FAIL  {name} pin {port} has {len(bits)} bits")
            if direction == "output":
                key = f"new:{name}/{port}"
                nets[key] = {"kind": "new"}
                pins[port] = key
            else:
                pins[port] = net_of(bits[0])
        copied[name] = {"source": name, "master": cell["type"], "pins": pins}
        order.append(name)

    drives = []
    for register in registers:
        cell = cells[register]
        drives.append({"inst": register, "pin": "D", "net": net_of(cell["connections"]["D"][0]),
                       "master": cell["type"]})
    new_cells = []
    for index, name in enumerate(order):
        entry = copied[name]
        entry["name"] = f"{prefix}_cell_{index}"
        new_cells.append(entry)
    return {"registers": registers, "drives": drives, "cells": new_cells, "nets": nets}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-design", required=True)
    parser.add_argument("--new-design", required=True)
    parser.add_argument("--netlist", required=True, help="gate netlist of the new design")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco", help="first word of every name that the patch creates")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for path in (arguments.old_design, arguments.new_design, arguments.netlist):
        if not os.path.exists(path):
            sys.exit(f"eco_cones: FAIL  {path} not found")

    # compare the register cones of the two RTL designs
    old = register_hashes(elaborate(arguments.old_design, arguments.out, "old"))
    new = register_hashes(elaborate(arguments.new_design, arguments.out, "new"))
    print(f"eco_cones: {len(old)} register bits in the old RTL, {len(new)} in the new", flush=True)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    changed = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    if added or removed:
        sys.exit(f"eco_cones: FAIL  registers added {added[:5]} or removed {removed[:5]}: "
                 "this ECO only rewires the D inputs of existing registers")
    if not changed:
        sys.exit("eco_cones: FAIL  no register changed, so the patch does nothing")
    print(f"eco_cones: {len(changed)} changed register bits: {', '.join(changed)}", flush=True)

    # find them in the gate netlist, which must come from the new RTL alone
    module = gate_netlist(os.path.abspath(arguments.netlist), arguments.out)
    new_design = json.load(open(arguments.new_design))
    base = os.path.dirname(os.path.abspath(arguments.new_design))
    new_files = {os.path.realpath(os.path.join(base, name)) for name in new_design["files"]}
    sources = set()
    for cell in module["cells"].values():
        for item in str(cell.get("attributes", {}).get("src", "")).split("|"):
            if item:
                sources.add(os.path.realpath(item.rsplit(":", 1)[0]))
    sources.discard(os.path.realpath(arguments.netlist))
    foreign = sorted(sources - new_files)
    if not sources or foreign:
        sys.exit(f"eco_cones: FAIL  the netlist was not synthesized from the new design's files alone: "
                 f"{len(sources)} sources named, {foreign[:3]} not among them")
    print(f"eco_cones: the netlist names {len(sources)} source files, all of the new design", flush=True)

    # A register that synthesis recoded (a state machine made one-hot) has
    # flops that the RTL lacks, and their encoding goes together: once any
    # bit of it changes, every flop of it is taken.
    labels = [match.group(1) for match in map(FLOP_NAME.match, module["cells"]) if match]
    recoded = {vector_name(label) for label in labels if label not in new}
    changed_vectors = {vector_name(name) for name in changed}
    extra = sorted(label for label in labels
                   if vector_name(label) in recoded & changed_vectors and label not in changed)
    if extra:
        print(f"eco_cones: flops of recoded registers taken with them: {', '.join(extra)}", flush=True)
    changed = changed + extra
    registers = []
    for name in changed:
        matches = [cell for cell in module["cells"] if cell.startswith(name + "$")]
        if len(matches) != 1:
            sys.exit(f"eco_cones: FAIL  register {name} matches {len(matches)} cells of the netlist")
        registers.append(matches[0])

    # copy their cones
    patch = cone_patch(module, registers, arguments.prefix)
    patch["prefix"] = arguments.prefix
    leaves = sorted(key for key, net in patch["nets"].items() if net["kind"] != "new")
    masters = {}
    for cell in patch["cells"]:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"eco_cones: {len(patch['cells'])} cells in the cones, {len(leaves)} leaf nets", flush=True)
    for master in sorted(masters):
        print(f"eco_cones:   {masters[master]:4d} {master}")
    with open(os.path.join(arguments.out, "patch.json"), "w") as stream:
        json.dump(patch, stream, indent=1)
    with open(os.path.join(arguments.out, "registers.txt"), "w") as stream:
        stream.write("\n".join(changed) + "\n")
    print(f"eco_cones: wrote {arguments.out}/patch.json")


# Deep cones recurse far, so the work runs in a thread with a large stack,
# and its exit status is carried back to the main thread.
def run_main(status):
    try:
        main()
        status.append(0)
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, file=sys.stderr)
            status.append(1)
        else:
            status.append(stop.code or 0)


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    worker = threading.Thread(target=run_main, args=(status,))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
