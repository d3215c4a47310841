#!/usr/bin/env python3
"""Enable and write pins of every SRAM macro, traced to reset flops on the flattened RTL."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BAD_CASE = ROOT / "tests/cases/macro_pins_bad"
MACRO_INSTANCES = 18
MACRO_PREFIX = "RM_IHPSG13_"
ENABLE_PIN = re.compile(r"[AB]_(BIST_)?(MEN|WEN|REN)|[AB]_BIST_EN")
PIN_CLASSES = [("port A", re.compile(r"A_(MEN|WEN|REN)")),
               ("port B", re.compile(r"B_(MEN|WEN|REN)")),
               ("BIST", re.compile(r"[AB]_BIST_\w+"))]
SOURCES_SHOWN = 4

# Cell types
# A pin may reach flops through these only. With inputs that a reset can only
# lower, their outputs can only fall as well.
BUFFERS = {"$pos", "$buf", "$_BUF_"}
BITWISE = {"$and", "$or", "$_AND_", "$_OR_"}
REDUCING = {"$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_bool"}
RESET_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe"}
REJECTED = {
    "$not", "$logic_not", "$neg", "$xor", "$xnor", "$reduce_xor", "$reduce_xnor",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$tribuf", "$lut", "$sop",
    "$shift", "$shiftx", "$shl", "$shr", "$sshl", "$sshr",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$alu",
    "$_NOT_", "$_NAND_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_",
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$ff",
    "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$memrd", "$memrd_v2",
    "$anyconst", "$anyseq", "$allconst", "$allseq",
}


class Fault(Exception):
    pass


# Sources
def design_sources(args):
    if args.bad_case:
        return "macro_pins_bad", ROOT, [BAD_CASE / "macro_pins_bad.sv"], [], macro_types(args.design)

    design_file = Path(args.design).resolve()
    if not design_file.is_file():
        raise Fault(f"design file {design_file} not found")
    design = json.loads(design_file.read_text())
    root = design_file.parent.parent
    if args.rtl:
        folder = Path(args.rtl).resolve()
        files = sorted(folder.rglob("*.sv"))
        if not files:
            raise Fault(f"no .sv file under {folder}")
    else:
        files = [root / name for name in design["files"]]
    includes = [root / name for name in design.get("inc", [])]
    return design["top"], root, files, includes, macro_types(design_file)


def macro_types(design_file):
    design = json.loads(Path(design_file).read_text())
    types = [name for name in design.get("macros", []) if name.startswith(MACRO_PREFIX)]
    if not types:
        raise Fault(f"{design_file} names no {MACRO_PREFIX} macro")
    return types


def relative(path, root):
    try:
        return str(path.relative_to(root))
    except ValueError:
        return str(path)


# Elaboration
def elaborate(top, root, files, includes, types, work):
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Fault("RTL file not found: " + " ".join(missing))
    yosys = shutil.which("yosys")
    if not yosys:
        raise Fault("yosys not found")
    if "PDK_ROOT" not in os.environ:
        raise Fault("PDK_ROOT is not set")

    # Kit cells and macros as black boxes
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [kit / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib" for name in types]
    for library in libraries:
        if not library.is_file():
            raise Fault(f"Liberty file {library} not found")

    work.mkdir(parents=True, exist_ok=True)
    log = work / f"{top}.log"
    netlist = work / f"{top}.json"
    netlist.unlink(missing_ok=True)
    sources = " ".join(relative(path, root) for path in files)
    include = " ".join(f"-I {relative(path, root)}" for path in includes)
    script = "; ".join([*(f"read_liberty -lib {library}" for library in libraries),
                        f"read_slang -j 4 --top {top} {include} {sources}",
                        f"hierarchy -top {top}",
                        "proc",
                        "flatten",
                        "opt_clean",
                        f"write_json {netlist}"])
    try:
        result = subprocess.run([yosys, "-q", "-l", str(log), "-p", script], cwd=root,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=300)
    except subprocess.TimeoutExpired:
        raise Fault(f"yosys ran past 300 s, see {log}")

    if result.returncode != 0 or not netlist.is_file():
        text = log.read_text(errors="replace") if log.is_file() else ""
        for module in sorted(set(re.findall(r"error: unknown module '(\w+)'", text))):
            print(f"module {module} is defined in no file of the list")
        errors = [line for line in text.splitlines() if "error:" in line or line.startswith("ERROR")]
        for line in errors[:20]:
            print(line)
        raise Fault(f"yosys failed with status {result.returncode}, see {log}")
    return json.loads(netlist.read_text())


# Netlist
def is_blackbox(module):
    value = module.get("attributes", {}).get("blackbox", 0)
    return int(value, 2) != 0 if isinstance(value, str) else bool(value)


class Netlist:
    def __init__(self, design, top):
        modules = design["modules"]
        if top not in modules:
            raise Fault(f"top module {top} is not in the netlist")
        self.modules = modules
        self.boxes = {name for name, module in modules.items() if is_blackbox(module)}
        module = modules[top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.drivers = {}
        self.memo = {}

        for name, cell in self.cells.items():
            kind = cell["type"]
            if not kind.startswith("$") and kind not in self.boxes:
                raise Fault(f"cell {name} of module {kind} is left after flatten")
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise Fault(f"cell {name} ({kind}) has no direction for port {port}")
                if directions[port] == "input":
                    continue
                for index, bit in enumerate(bits):
                    self.drive(bit, (name, port, index))

        for port, info in self.ports.items():
            if info["direction"] != "output":
                for index, bit in enumerate(info["bits"]):
                    self.drive(bit, (None, port, index))

        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if isinstance(bit, int) and (bit not in self.names or len(label) < len(self.names[bit])):
                    self.names[bit] = label

    def drive(self, bit, driver):
        if not isinstance(bit, int):
            return
        if bit in self.drivers:
            raise Fault(f"net {bit} has two drivers, {self.drivers[bit]} and {driver}")
        self.drivers[bit] = driver

    def macros(self):
        return {name: cell for name, cell in self.cells.items()
                if cell["type"].startswith(MACRO_PREFIX) and cell["type"] in self.boxes}

    # Tracing
    def trace(self, bit):
        """Flops and constants behind one bit, and every reason why a reset could raise it."""
        if isinstance(bit, str):
            if bit in ("0", "1"):
                return {f"constant {bit}"}, []
            return set(), [f"tied to {bit}"]
        if bit in self.memo:
            if self.memo[bit] is None:
                return set(), [f"combinational loop through {self.names.get(bit, bit)}"]
            return self.memo[bit]
        self.memo[bit] = None
        self.memo[bit] = self.judge(bit)
        return self.memo[bit]

    def judge(self, bit):
        if bit not in self.drivers:
            return set(), [f"undriven net {self.names.get(bit, bit)}"]
        name, port, index = self.drivers[bit]
        if name is None:
            return set(), [f"input port {port}[{index}] with no flop"]

        cell = self.cells[name]
        kind = cell["type"]
        where = cell.get("attributes", {}).get("src", "no source line")
        if kind in RESET_FLOPS:
            return self.flop(name, cell, index)
        if kind in BUFFERS or kind in BITWISE:
            inputs = [operand(cell, input_port, index) for input_port in ("A", "B")
                      if input_port in cell["connections"]]
        elif kind in REDUCING:
            if index > 0:
                return {"constant 0"}, []
            inputs = cell["connections"]["A"] + cell["connections"].get("B", [])
        elif kind in REJECTED:
            return set(), [f"{kind} at {where}"]
        elif kind in self.boxes:
            return set(), [f"output {port} of black box {name} ({kind})"]
        else:
            raise Fault(f"cell type {kind} of {name} at {where} is not known to this check")

        sources, problems = set(), []
        for input_bit in inputs:
            more_sources, more_problems = self.trace(input_bit)
            sources |= more_sources
            problems += [problem for problem in more_problems if problem not in problems]
        return sources, problems

    def flop(self, name, cell, index):
        connections = cell["connections"]
        label = self.names.get(connections["Q"][index])
        if not label:
            label = name.removeprefix("$driver$")
            if len(connections["Q"]) > 1:
                label += f"[{index}]"
        if cell["type"] in ("$adff", "$adffe"):
            reset = connections["ARST"]
            value = cell["parameters"]["ARST_VALUE"]
            reset_value = value[len(value) - 1 - index] if index < len(value) else "x"
        else:
            reset = connections["ALOAD"]
            reset_value = connections["AD"][index]
            if isinstance(reset_value, int):
                reset_value = f"net {self.names.get(reset_value, reset_value)}"
        problems = []
        if all(isinstance(bit, str) for bit in reset):
            problems.append(f"flop {label} has its reset tied off")
        if reset_value != "0":
            problems.append(f"flop {label} resets to {reset_value}")
        return {label}, problems


def operand(cell, port, index):
    bits = cell["connections"][port]
    if index < len(bits):
        return bits[index]
    signed = int(cell.get("parameters", {}).get(f"{port}_SIGNED", "0"), 2)
    return bits[-1] if signed else "0"


# Judgement
def sources_text(sources):
    constants = sorted(source for source in sources if source.startswith("constant "))
    flops = sorted(source for source in sources if not source.startswith("constant "))
    shown = flops[:SOURCES_SHOWN]
    if len(flops) > SOURCES_SHOWN:
        shown.append(f"{len(flops) - SOURCES_SHOWN} more flops")
    if flops:
        shown = ["flops " + ", ".join(shown)] if len(flops) > 1 else ["flop " + shown[0]]
    return ", ".join(shown + constants)


def judge_macro(netlist, name, cell):
    box = netlist.modules[cell["type"]]
    pins = [pin for pin, info in box["ports"].items()
            if ENABLE_PIN.fullmatch(pin) and info["direction"] == "input"]
    if not {"A_MEN", "A_WEN", "A_REN"} <= set(pins):
        raise Fault(f"{cell['type']} has no A_MEN, A_WEN and A_REN inputs")

    lines, failed = [], False
    for pin_class, pattern in PIN_CLASSES:
        groups = {}
        class_failed = False
        for pin in sorted(pin for pin in pins if pattern.fullmatch(pin)):
            bits = cell["connections"].get(pin)
            if not bits:
                sources, problems = set(), ["not connected"]
            else:
                sources, problems = set(), []
                for bit in bits:
                    more_sources, more_problems = netlist.trace(bit)
                    sources |= more_sources
                    problems += [problem for problem in more_problems if problem not in problems]
            if problems:
                class_failed = True
                text = "; ".join(problems[:3])
                if len(problems) > 3:
                    text += f"; {len(problems) - 3} more"
            else:
                text = sources_text(sources)
            groups.setdefault(text, []).append(pin)
        if not groups:
            continue
        detail = "  ".join(f"{' '.join(group)}: {text}" for text, group in groups.items())
        lines.append(f"{'FAIL' if class_failed else 'pass'}  {name}  {pin_class}  {detail}")
        failed |= class_failed
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "designs/garua_tre.json"),
                        help="design file whose top, file list and macros are read")
    parser.add_argument("--rtl", help="read every .sv file under this folder instead of the file list")
    parser.add_argument("--bad-case", action="store_true",
                        help="run on the bad case, which must fail")
    parser.add_argument("--work", default=str(ROOT / "build/macro_pins"))
    args = parser.parse_args()

    try:
        top, root, files, includes, types = design_sources(args)
        expected = 1 if args.bad_case else MACRO_INSTANCES
        print(f"{top}: {len(files)} RTL files, macros read from the kit's Liberty")
        netlist = Netlist(elaborate(top, root, files, includes, types, Path(args.work).resolve()), top)
        macros = netlist.macros()
        if len(macros) != expected:
            raise Fault(f"found {len(macros)} macro instances, expected {expected}")

        failed = False
        for name in sorted(macros):
            lines, macro_failed = judge_macro(netlist, name, macros[name])
            print("\n".join(lines))
            failed |= macro_failed
    except Fault as fault:
        print(f"check fault: {fault}")
        print("CHECK_MACRO_PINS FAIL")
        return 2

    print(f"macro instances checked: {len(macros)}")
    print("CHECK_MACRO_PINS FAIL" if failed else "CHECK_MACRO_PINS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    # A crash of the check exits 2, never 1, so that it cannot read as a fault of the design.
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("CHECK_MACRO_PINS FAIL")
        status = 2
    sys.exit(status)
