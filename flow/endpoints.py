#!/usr/bin/env python3
"""Every failing endpoint of one clock in a routed nextpnr-ecp5 design."""

import argparse
import collections
import json
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from unit_usage import unit_of  # noqa: E402

# ---------------------------------------------------------------------------
# Thresholds of the causes, defined once and printed with every report
FANOUT_SINKS = 24          # a start net with this many sinks or more is a wide fan-out
FIRST_HOP_SHARE = 0.25     # ... and its first hop carries this share of the path's routing or more
ROUTING_SHARE = 0.60       # routing is "most of the path" at this share of the path delay or more
LONG_HOP_TILES = 20        # a single routed hop this long (Manhattan, in tiles) crosses the die
LONG_SPAN_TILES = 40       # or a start-to-end distance this long
DEPTH_LEVELS = 7           # logic depth: this many levels of logic or more
DEPTH_LOGIC_SHARE = 0.20   # ... with logic (clock-to-out, cells, setup) at this share of the path or more;
#                            a LUT costs 0.21 ns at grade 7 against 0.4 to 0.8 ns for a local route, so a
#                            path of local hops only has 20 to 35 % logic
LOG_TOLERANCE_NS = 0.1     # largest allowed difference from nextpnr's worst path

MEMORY = "memory or multiplier output without its own register"
FANOUT = "fan-out of a shared control flop"
ACROSS = "routing across the die"
DEPTH = "logic depth"
MIXED = "none of the four above"
# Where two causes apply the first in this order is taken: the two structural
# causes first, since a register removes the path's excess whatever the
# placement does, then the long route, then the depth.
CAUSES = (MEMORY, FANOUT, ACROSS, DEPTH)

# ---------------------------------------------------------------------------
# Timing model of each cell type, as nextpnr-ecp5 0.11 writes it to the SDF:
# the clock pins (whose IOPATH arcs are clock-to-out arcs) and a pattern that
# every combinational arc (from, to) must match. A type missing here stops the
# analysis.
CELL_MODEL = {
    "TRELLIS_FF": ({"CLK"}, None),
    "TRELLIS_COMB": ({"WCK"}, re.compile(r"(A|B|C|D|M|F1|FXA|FXB|FCI) (F|FCO|OFX)")),
    "TRELLIS_RAMW": (set(), re.compile(r"[ABCD][01] (WDO|WADO)\d")),
    "DP16KD": ({"CLKA", "CLKB"}, None),
    "MULT18X18D": ({"CLK0", "CLK1", "CLK2", "CLK3"}, re.compile(r"[AB]\d+ P\d+")),
    "IOLOGIC": ({"CLK", "ECLK"}, None),
    "SIOLOGIC": ({"CLK", "ECLK"}, None),
    "DCCA": (set(), re.compile(r"CLKI CLKO")),
    "DCSC": (set(), re.compile(r"CLK[01] DCSOUT")),
    "TRELLIS_IO": (set(), None),
    "TRELLIS_ECLKBUF": (set(), None),
    "ECLKSYNCB": (set(), None),
    "ECLKBRIDGECS": (set(), None),
    "CLKDIVF": (set(), None),
    "EHXPLLL": (set(), None),
    "OSCG": (set(), None),
    "GSR": (set(), None),
    "DTR": (set(), None),
    "USRMCLK": (set(), None),
    "SEDGA": (set(), None),
    "JTAGG": (set(), None),
    "top": (set(), None),
}
CARRY_ARC = ("FCI", "FCO")

RISE, FALL = "posedge", "negedge"


class InputError(Exception):
    """An input that is missing, cannot be parsed or does not fit the model."""


# ---------------------------------------------------------------------------
# SDF

TOKEN = r"((?:\\.|[^\s\\()])+)"
VALUE = r"\(([^()]*)\)"
SDF_LINES = [
    ("interconnect", re.compile(r"\(INTERCONNECT\s+" + TOKEN + r"\s+" + TOKEN + r"\s+" + VALUE
                                + r"(?:\s+" + VALUE + r")?\s*\)$")),
    ("iopath", re.compile(r"\(IOPATH\s+(\w+)\s+(\w+)\s+" + VALUE + r"(?:\s+" + VALUE + r")?\s*\)$")),
    ("setuphold", re.compile(r"\(SETUPHOLD\s+\((posedge|negedge)\s+(\w+)\)\s+\((posedge|negedge)\s+(\w+)\)\s+"
                             + VALUE + r"\s+" + VALUE + r"\s*\)$")),
    ("setup", re.compile(r"\(SETUP\s+\((posedge|negedge)\s+(\w+)\)\s+\((posedge|negedge)\s+(\w+)\)\s+"
                         + VALUE + r"\s*\)$")),
    ("other_check", re.compile(r"\((HOLD|WIDTH|PERIOD|RECOVERY|REMOVAL)\s.*\)$")),
    ("celltype", re.compile(r'\(CELLTYPE\s+"([^"]+)"\s*\)$')),
    ("instance", re.compile(r"\(INSTANCE\s*" + r"((?:\\.|[^\s\\()])*)" + r"\s*\)$")),
    ("timescale", re.compile(r"\(TIMESCALE\s+(\d+)\s*(ps|ns|us)\s*\)$")),
    ("header", re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DATE|VOLTAGE|PROCESS|TEMPERATURE)\b.*\)$')),
    ("divider", re.compile(r"\(DIVIDER\s+(\S)\s*\)$")),
    ("open", re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|INCREMENT|TIMINGCHECK)$")),
    ("close", re.compile(r"\)$")),
]
UNESCAPE = re.compile(r"\\(.)")
SCALE_PS = {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}


def sdf_value(text, where):
    """Largest of an SDF (min:typ:max) triple, in the file's time unit."""
    parts = [p.strip() for p in text.split(":")]
    if not parts or any(p == "" for p in parts) or len(parts) not in (1, 3):
        raise InputError(f"{where}: delay value '({text})' is not (min:typ:max)")
    try:
        return max(float(p) for p in parts)
    except ValueError:
        raise InputError(f"{where}: delay value '({text})' is not a number") from None


def split_pin(token, divider, where):
    name = token.rsplit(divider, 1)
    if len(name) != 2 or not name[0] or not name[1]:
        raise InputError(f"{where}: '{token}' is not cell{divider}port")
    return UNESCAPE.sub(r"\1", name[0]), name[1]


def read_sdf(path):
    """Cells, arcs and checks of a nextpnr SDF; delays in ns."""
    if not os.path.isfile(path):
        raise InputError(f"SDF file not found: {path}")
    cells = {}          # instance -> cell type
    nets = []           # (driver cell, port, sink cell, port, ns)
    iopaths = []        # (cell, from port, to port, ns)
    checks = []         # (cell, data port, clock port, clock edge, setup ns)
    scale, divider = 1.0, "/"
    depth, celltype, instance, lines = 0, None, None, 0
    with open(path, errors="replace") as handle:
        for lines, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            where = f"{path}:{lines}"
            for kind, pattern in SDF_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise InputError(f"{where}: cannot parse SDF line: {line[:120]}")
            depth += line.count("(") - line.count(")")
            if kind == "interconnect":
                delay = max(sdf_value(match.group(3), where), sdf_value(match.group(4) or match.group(3), where))
                nets.append(split_pin(match.group(1), divider, where) + split_pin(match.group(2), divider, where)
                            + (delay * scale / 1000.0,))
            elif kind == "iopath":
                if instance is None:
                    raise InputError(f"{where}: IOPATH outside a cell instance")
                delay = max(sdf_value(match.group(3), where), sdf_value(match.group(4) or match.group(3), where))
                iopaths.append((instance, match.group(1), match.group(2), delay * scale / 1000.0))
            elif kind in ("setuphold", "setup"):
                if instance is None:
                    raise InputError(f"{where}: timing check outside a cell instance")
                setup = sdf_value(match.group(5), where)
                checks.append((instance, match.group(2), match.group(4), match.group(3), setup * scale / 1000.0))
            elif kind == "celltype":
                celltype, instance = match.group(1), None
            elif kind == "instance":
                if celltype is None:
                    raise InputError(f"{where}: INSTANCE without CELLTYPE")
                instance = UNESCAPE.sub(r"\1", match.group(1))
                if instance in cells and cells[instance] != celltype:
                    raise InputError(f"{where}: instance {instance} given two cell types")
                cells[instance] = celltype
            elif kind == "timescale":
                scale = float(match.group(1)) * SCALE_PS[match.group(2)]
            elif kind == "divider":
                divider = match.group(1)
            elif kind == "open" and match.group(1) == "CELL":
                celltype, instance = None, None
            if depth < 0:
                raise InputError(f"{where}: unbalanced ')'")
    if lines == 0:
        raise InputError(f"SDF file is empty: {path}")
    if depth != 0:
        raise InputError(f"{path}: SDF ends inside {depth} open parentheses (truncated file?)")
    if not nets and not iopaths:
        raise InputError(f"{path}: no INTERCONNECT or IOPATH delays")
    return cells, nets, iopaths, checks


# ---------------------------------------------------------------------------
# Routed JSON

def read_json(path):
    if not os.path.isfile(path):
        raise InputError(f"routed JSON not found: {path}")
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: not valid JSON ({error})") from None
    modules = data.get("modules") if isinstance(data, dict) else None
    if not modules:
        raise InputError(f"{path}: no modules")
    top = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
    if len(top) != 1:
        raise InputError(f"{path}: {len(modules)} modules and no single top (is this nextpnr's --write output?)")
    module = top[0]
    for key in ("cells", "netnames"):
        if key not in module:
            raise InputError(f"{path}: top module has no '{key}'")
    return module


BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def bel_xy(cell):
    match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def clock_edge(cell, clock_port):
    """Active edge of a clock pin, as nextpnr-ecp5 times it."""
    kind, params = cell["type"], cell.get("parameters", {})
    if kind == "TRELLIS_FF":
        return FALL if params.get("CLKMUX", "CLK").strip() == "INV" else RISE
    if kind == "TRELLIS_COMB":
        return FALL if params.get("WCKMUX", "WCK").strip() == "INV" else RISE
    if kind == "DP16KD":
        return FALL if params.get(clock_port + "MUX", clock_port).strip() == "INV" else RISE
    # MULT18X18D and IOLOGIC: nextpnr times every register on the rising edge
    return RISE


def unregistered_output(cell, clock_port, port):
    """True when a DP16KD or MULT18X18D output comes without its output register."""
    params = cell.get("parameters", {})
    if cell["type"] == "DP16KD":
        # In pseudo dual port mode both halves of the read data come from port B
        half = "B" if clock_port == "CLKB" else port[2]
        return params.get("REGMODE_" + half, "NOREG").strip() == "NOREG"
    if cell["type"] == "MULT18X18D":
        return params.get("REG_OUTPUT_CLK", "NONE").strip() == "NONE"
    return False


# ---------------------------------------------------------------------------
# Names: which RTL register and unit a cell belongs to

RTL_SRC = re.compile(r"rtl/([\w./-]+)\.sv:(\d+)")


def src_module(cell):
    """RTL file (module) and line of a cell's src attribute, or (None, None)."""
    match = RTL_SRC.search(cell.get("attributes", {}).get("src", ""))
    return (match.group(1), int(match.group(2))) if match else (None, None)


INDEX = re.compile(r"\[\d+\]")


def compact(names):
    """g_weight[0].u.s0, g_weight[1].u.s0 -> g_weight[0,1].u.s0 (one index differing)."""
    if len(names) == 1:
        return names[0]
    pattern = [INDEX.sub("[]", n) for n in names]
    if len(set(pattern)) == 1:
        indices = [INDEX.findall(n) for n in names]
        merged, template = [], INDEX.split(names[0])
        for slot in range(len(indices[0])):
            values = sorted({i[slot][1:-1] for i in indices}, key=lambda v: int(v))
            merged.append("[" + ",".join(values) + "]")
        return "".join(t + (merged[k] if k < len(merged) else "") for k, t in enumerate(template))
    return ", ".join(names[:3]) + (f" (+{len(names) - 3})" if len(names) > 3 else "")


MEMORY_CELL = re.compile(r"^(.+?)(?:\.\d+)+(?:\$(?:RAMW_SLICE|DPRAM_COMB\d))?$")


class Locator:
    """Hierarchical RTL instance, register name and top-level unit of a cell.

    yosys names a mapped flop after the net it drives, and when that net has
    no public name, after a neighbouring cell, which can sit in another unit:
    the cell name alone misplaces many flops. A flop is therefore placed by
    the public (hdlname) names of its output net, from the synthesized netlist
    when it is given (--netlist), otherwise from the routed JSON's one name
    per net. Each instance's module is learnt from the flops whose output has
    public names in one instance only (with the flop's src attribute), which
    picks the right aliases where a net has several (a register and the ports
    it feeds) and places any other cell with an RTL src attribute among the
    instances of its module: the one whose path shares most with the cell
    name, or the only unit they all lie in. A flop whose output has public
    names in several instances of its module is one register that synthesis
    shared between them. Only cells left over are placed by their cell name.
    """

    def __init__(self, cells, netnames, netlist=None):
        self.cells = cells
        if netlist:
            alias_cells, alias_nets = self._load(netlist)
        else:
            alias_cells, alias_nets = cells, netnames
        public = collections.defaultdict(list)
        for name, net in alias_nets.items():
            hdl = net.get("attributes", {}).get("hdlname")
            if not hdl:
                continue
            parts = tuple(hdl.split())
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    public[bit].append((parts, f"[{index}]" if width > 1 else ""))
        self.aliases = {}
        votes = collections.defaultdict(collections.Counter)
        for name, cell in alias_cells.items():
            if cell["type"] != "TRELLIS_FF" or name not in cells:
                continue
            bits = cell["connections"].get("Q", [])
            found = public.get(bits[0], []) if bits else []
            if not found:
                continue
            self.aliases[name] = found
            module = src_module(cells[name])[0]
            instances = {parts[:-1] for parts, _ in found}
            if module and len(instances) == 1:
                votes[next(iter(instances))][module] += 1
        self.module_of = {inst: counts.most_common(1)[0][0] for inst, counts in votes.items()}
        self.instances = collections.defaultdict(set)
        for inst, module in self.module_of.items():
            self.instances[module].add(inst)
        self._place = {}
        self.by_name = set()

    @staticmethod
    def _load(path):
        if not os.path.isfile(path):
            raise InputError(f"synthesized netlist not found: {path}")
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (json.JSONDecodeError, UnicodeDecodeError) as error:
            raise InputError(f"{path}: not valid JSON ({error})") from None
        tops = [m for m in data.get("modules", {}).values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise InputError(f"{path}: no single top module")
        return tops[0].get("cells", {}), tops[0].get("netnames", {})

    def source(self, name):
        module, line = src_module(self.cells[name])
        return f"rtl/{module}.sv:{line}" if module else None

    def place(self, name):
        """(instances, register names) of a cell; instances are dotted paths, possibly several."""
        if name in self._place:
            return self._place[name]
        cell = self.cells[name]
        module = src_module(cell)[0]
        instances, registers, how = [], [], "name"
        if name in self.aliases:
            for parts, index in sorted(self.aliases[name]):
                if self.module_of.get(parts[:-1]) == module:
                    registers.append(".".join(parts) + index)
                    how = "alias"
                    if ".".join(parts[:-1]) not in instances:
                        instances.append(".".join(parts[:-1]))
        if not instances and cell.get("attributes", {}).get("hdlname"):
            parts = cell["attributes"]["hdlname"].split()
            registers, instances, how = [".".join(parts)], [".".join(parts[:-1])], "hdlname"
        memory = MEMORY_CELL.match(name) if cell["type"] in ("DP16KD", "TRELLIS_COMB", "TRELLIS_RAMW") else None
        if not instances and memory:
            # memories keep the memory's own name, with the block's row and column after it
            registers, instances, how = [memory.group(1)], [memory.group(1).rsplit(".", 1)[0]], "memory"
        if not instances and module in self.instances:
            words = name.split(".")
            ranked = collections.defaultdict(list)
            for inst in self.instances[module]:
                common = 0
                for a, b in zip(inst, words):
                    if a != b:
                        break
                    common += 1
                ranked[common].append(".".join(inst))
            best = sorted(ranked[max(ranked)])
            if len({unit_of(b + ".x") for b in best}) == 1:
                instances, how = best, "module"
        if not instances:
            self.by_name.add(name)
        self._place[name] = (instances, registers, how)
        return self._place[name]

    def register(self, name):
        registers = self.place(name)[1]
        return compact(registers) if registers else None

    def instance(self, name):
        instances = self.place(name)[0]
        return compact(instances) if instances else None

    def unit(self, name):
        instances = self.place(name)[0]
        return unit_of(instances[0] + ".x") if instances else unit_of(name)

    def shared(self, name):
        """True for one flop that stands for the registers of several instances."""
        instances, _, how = self.place(name)
        return how == "alias" and len(instances) > 1


# ---------------------------------------------------------------------------
# Carry chains of a reloaded design
#
# nextpnr-ecp5 times the two halves of a CCU2 slice differently: the first
# (LC K0) takes the slice's whole carry delay (TRELLIS_COMB_CARRY0) and the
# second (K1) none (TRELLIS_COMB_CARRY1: FCI->FCO 0, FCI->F less the carry).
# It picks the half from the cell's packing constraint, which a design loaded
# back with --no-pack --no-place --no-route does not have, so an SDF written
# that way gives every half the first half's delays and counts each slice's
# carry twice. Such an SDF is recognised by a K1 half with a non-zero FCI->FCO
# arc; its K1 arcs are then rewritten from the prjtrellis timing database, as
# nextpnr builds its own tables from it. An SDF written by the placing and
# routing run itself needs no change.

TRELLIS_DB = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database", "/usr/share/trellis/database"]


def sccu2c_delays(grade):
    """SCCU2C IOPATH max delays (ps) of one speed grade from the prjtrellis database."""
    for base in TRELLIS_DB:
        path = os.path.join(base, "ECP5", "timing", f"speed_{grade}", "cells.json") if base else ""
        if path and os.path.isfile(path):
            with open(path) as handle:
                cells = json.load(handle)
            return {(e["from_pin"], e["to_pin"]): max(max(e["rising"]), max(e["falling"]))
                    for e in cells.get("SCCU2C", []) if e.get("type") == "IOPath"}
    return None


def carry1_arcs(db):
    """TRELLIS_COMB_CARRY1 arcs in ns, as nextpnr's ecp5 import derives them."""
    arcs = {}
    for pin in "ABCD":
        arcs[(pin, "F")] = db[(pin + "1", "F1")]
        arcs[(pin, "FCO")] = db[(pin + "1", "FCO")]
    arcs[("FCI", "F")] = db[("FCI", "F1")] - db[("FCI", "FCO")]
    arcs[("FCI", "FCO")] = 0
    return {k: v / 1000.0 for k, v in arcs.items()}


def correct_carry(cells, iopaths, speed=None):
    """Rewrite the K1 carry arcs of an SDF written from a reloaded design; returns (iopaths, note)."""
    k1 = {name for name, cell in cells.items()
          if cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE", "").strip() == "CCU2"
          and cell.get("attributes", {}).get("NEXTPNR_BEL", "").endswith(".K1")}
    ripple = {cell: delay for cell, src, dst, delay in iopaths if cell in k1 and (src, dst) == ("FCI", "FCO")}
    if not ripple:
        return iopaths, None
    loaded = {cell for cell, delay in ripple.items() if delay > 0}
    if not loaded:
        return iopaths, "carry chains: the SDF has nextpnr's own K1 carry arcs, none changed"
    if len(loaded) != len(ripple):
        raise InputError(f"{len(loaded)} of {len(ripple)} second carry halves (K1) have a carry delay: "
                         "the SDF mixes reloaded and routed carry timing")
    k0 = {(src, dst): delay for cell, src, dst, delay in iopaths
          if cells[cell]["type"] == "TRELLIS_COMB" and cell not in k1 and (src, dst) in (("FCI", "FCO"), ("FCI", "F"))}
    grades = [speed] if speed else ["6", "7", "8", "8_5G"]
    tables = {grade: sccu2c_delays(grade) for grade in grades}
    if not any(tables.values()):
        raise InputError("the SDF comes from a reloaded design (K1 carry halves have a carry delay) and the "
                         "prjtrellis timing database, needed to correct them, was not found (set TRELLIS_DB)")
    for grade, db in tables.items():
        if db is None:
            continue
        if speed or (abs(k0.get(("FCI", "FCO"), -1) - db[("FCI", "FCO")] / 1000.0) < 1e-6
                     and abs(k0.get(("FCI", "F"), -1) - db[("FCI", "F0")] / 1000.0) < 1e-6):
            arcs = carry1_arcs(db)
            fixed = []
            for cell, src, dst, delay in iopaths:
                if cell in k1 and (src, dst) in arcs:
                    delay = arcs[(src, dst)]
                fixed.append((cell, src, dst, delay))
            return fixed, (f"carry chains: SDF written from a reloaded design; the arcs of {len(loaded)} second "
                           f"carry halves (K1) set to nextpnr's TRELLIS_COMB_CARRY1 values of speed grade {grade}")
    raise InputError("the SDF's carry delays match no speed grade of the prjtrellis timing database")


# ---------------------------------------------------------------------------
# Timing graph

class Design:
    def __init__(self, sdf_path, json_path, clock, netlist=None, speed=None):
        self.sdf_cells, nets, iopaths, checks = read_sdf(sdf_path)
        module = read_json(json_path)
        self.cells = module["cells"]
        self.clock = clock
        self.clock_bits = set()
        for name, net in module["netnames"].items():
            if name == clock:
                self.clock_bits.update(b for b in net["bits"] if isinstance(b, int))
        if not self.clock_bits:
            raise InputError(f"{json_path}: no net named {clock}")
        # nextpnr adds no clock skew on a clock from a global buffer, nor does this analysis; a clock
        # that comes out of fabric logic gets skew terms in nextpnr's report (runs/hold_probe)
        self.clock_note = None
        for name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output" and set(bits) & self.clock_bits:
                    if cell["type"] not in ("DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_IO"):
                        self.clock_note = (f"warning: {clock} is driven by {name} ({cell['type']}); nextpnr "
                                           "times such a clock with skew terms that this analysis leaves out")
        for instance, kind in self.sdf_cells.items():
            if kind not in CELL_MODEL:
                raise InputError(f"cell type {kind} (instance {instance}) has no known timing arcs")
            if kind == "top":
                continue
            if instance not in self.cells:
                raise InputError(f"SDF instance {instance} is not a cell of the routed JSON")
            if self.cells[instance]["type"] != kind:
                raise InputError(f"SDF instance {instance} is {kind}, the routed JSON says "
                                 f"{self.cells[instance]['type']}")
        for name, cell in self.cells.items():
            if cell["type"] not in CELL_MODEL:
                raise InputError(f"cell type {cell['type']} (cell {name}) has no known timing arcs")
        iopaths, self.carry_note = correct_carry(self.cells, iopaths, speed)
        self.locator = Locator(self.cells, module["netnames"], netlist)
        self._fanout = {}

        self.pin_id = {}
        self.pins = []
        self.out = []       # per pin: list of (pin, ns, is_net)
        self.launch = []    # (output pin, clock-to-out ns, edge, clock port)
        self.check = {}     # data pin -> (setup ns, edge, clock port)
        edge_mismatch = []

        for dcell, dport, scell, sport, delay in nets:
            for cell in (dcell, scell):
                if cell not in self.cells:
                    raise InputError(f"INTERCONNECT names {cell}, which is not a cell of the routed JSON")
            self.out[self.pin(dcell, dport)].append((self.pin(scell, sport), delay, True))
        for cell, src, dst, delay in iopaths:
            kind = self.sdf_cells[cell]
            clocks, comb = CELL_MODEL[kind]
            if src in clocks:
                if self.on_clock(cell, src):
                    self.launch.append((self.pin(cell, dst), delay, clock_edge(self.cells[cell], src), src))
            elif comb is not None and comb.fullmatch(f"{src} {dst}"):
                self.out[self.pin(cell, src)].append((self.pin(cell, dst), delay, False))
            else:
                raise InputError(f"cell {cell} ({kind}): no known timing arc {src} -> {dst}")
        for cell, port, clock_port, edge, setup in checks:
            kind = self.sdf_cells[cell]
            if clock_port not in CELL_MODEL[kind][0]:
                raise InputError(f"cell {cell} ({kind}): setup check against {clock_port}, not a clock pin")
            if not self.on_clock(cell, clock_port):
                continue
            own = clock_edge(self.cells[cell], clock_port)
            if own != edge:
                edge_mismatch.append(f"{cell}.{port}")
            pin = self.pin(cell, port)
            previous = self.check.get(pin)
            if previous is None or setup > previous[0]:
                self.check[pin] = (setup, own, clock_port)
        if edge_mismatch:
            raise InputError(f"{len(edge_mismatch)} setup checks where the SDF's clock edge differs from the "
                             f"JSON's clock inversion, e.g. {edge_mismatch[0]}")
        if not self.launch:
            raise InputError(f"no clocked output on {clock} in the SDF")
        if not self.check:
            raise InputError(f"no endpoint (setup check) on {clock} in the SDF")
        self.xy = {name: bel_xy(cell) for name, cell in self.cells.items()}

    def pin(self, cell, port):
        key = (cell, port)
        index = self.pin_id.get(key)
        if index is None:
            index = self.pin_id[key] = len(self.pins)
            self.pins.append(key)
            self.out.append([])
        return index

    def fanout(self, pin):
        """Sinks of the net a pin drives, and the number of units they lie in."""
        if pin not in self._fanout:
            sinks = [p for p, _, is_net in self.out[pin] if is_net]
            units = {self.locator.unit(self.pins[p][0]) for p in sinks}
            self._fanout[pin] = (len(sinks), len(units))
        return self._fanout[pin]

    def on_clock(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bool(bits) and bits[0] in self.clock_bits

    def propagate(self, edge):
        """Latest arrival at every pin from the launches on one clock edge."""
        count = len(self.pins)
        arrival = [-math.inf] * count
        pred = [None] * count
        seeds = [(pin, delay) for pin, delay, launch_edge, _ in self.launch if launch_edge == edge]
        if not seeds:
            return arrival, pred
        # Pins reachable from the seeds, and their in-degree within that set
        indegree = [0] * count
        reached = bytearray(count)
        stack = []
        for pin, _ in seeds:
            if not reached[pin]:
                reached[pin] = 1
                stack.append(pin)
        out = self.out
        while stack:
            pin = stack.pop()
            for nxt, _, _ in out[pin]:
                indegree[nxt] += 1
                if not reached[nxt]:
                    reached[nxt] = 1
                    stack.append(nxt)
        for pin, delay in seeds:
            if delay > arrival[pin]:
                arrival[pin] = delay
        ready = [pin for pin, _ in seeds if indegree[pin] == 0]
        ready = list(dict.fromkeys(ready))
        done = 0
        while ready:
            pin = ready.pop()
            done += 1
            start = arrival[pin]
            for nxt, delay, is_net in out[pin]:
                if start + delay > arrival[nxt]:
                    arrival[nxt] = start + delay
                    pred[nxt] = (pin, delay, is_net)
                indegree[nxt] -= 1
                if indegree[nxt] == 0:
                    ready.append(nxt)
        if done != sum(reached):
            loop = [self.name(p) for p in range(count) if reached[p] and indegree[p] > 0][:3]
            raise InputError(f"combinational loop reached from {self.clock} ({edge}), e.g. at {', '.join(loop)}")
        return arrival, pred

    def name(self, pin):
        cell, port = self.pins[pin]
        return f"{cell}.{port}"


# ---------------------------------------------------------------------------
# Analysis

def tiles(a, b):
    if a is None or b is None:
        return 0
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def analyse(design, period):
    launch_info = {pin: (delay, edge, clock_port) for pin, delay, edge, clock_port in design.launch}
    runs = {edge: design.propagate(edge) for edge in (RISE, FALL)}
    results = []
    for pin, (setup, capture, _) in design.check.items():
        best = None
        for launch_edge, (arrival, pred) in runs.items():
            if arrival[pin] == -math.inf:
                continue
            allowed = period if launch_edge == capture else period / 2.0
            slack = allowed - setup - arrival[pin]
            if best is None or slack < best[0]:
                best = (slack, launch_edge, arrival[pin], pred)
        if best is None:
            continue
        slack, launch_edge, arrival, pred = best
        chain, hops = [pin], []
        while pred[chain[-1]] is not None:
            previous, delay, is_net = pred[chain[-1]]
            hops.append((delay, is_net))
            chain.append(previous)
        chain.reverse()
        hops.reverse()
        results.append(describe(design, chain, hops, slack, launch_edge, capture, setup, arrival, launch_info, period))
    if not results:
        raise InputError(f"no endpoint on {design.clock} is reached from a launch on {design.clock}")
    results.sort(key=lambda r: r["slack"])
    return results


def describe(design, chain, hops, slack, launch_edge, capture_edge, setup, arrival, launch_info, period):
    start_pin, end_pin = chain[0], chain[-1]
    start_cell, start_port = design.pins[start_pin]
    end_cell, end_port = design.pins[end_pin]
    clock_to_out, _, clock_port = launch_info[start_pin]
    logic, routing, levels, carries, hop_tiles = clock_to_out + setup, 0.0, 0, 0, 0
    first_hop = None
    in_carry = False
    net_hops = []
    for a, b, (delay, is_net) in zip(chain, chain[1:], hops):
        (ca, pa), (cb, pb) = design.pins[a], design.pins[b]
        if is_net:
            routing += delay
            net_hops.append((round(delay, 3), tiles(design.xy[ca], design.xy[cb])))
            hop_tiles = max(hop_tiles, net_hops[-1][1])
            if first_hop is None:
                first_hop = delay
            if not (pa == "FCO" and pb == "FCI"):
                in_carry = False
        else:
            logic += delay
            kind = design.cells[ca]["type"]
            if kind in ("TRELLIS_RAMW", "DCCA"):
                continue
            if (pa, pb) == CARRY_ARC:
                carries += 1
                if not in_carry:
                    levels += 1
                in_carry = True
            else:
                levels += 1
                in_carry = False
    sinks, sink_units = design.fanout(start_pin)
    start_cell_data = design.cells[start_cell]
    total = logic + routing
    r = {
        "slack": slack, "edges": f"{launch_edge} -> {capture_edge}", "half_cycle": launch_edge != capture_edge,
        "required": (period if launch_edge == capture_edge else period / 2.0) - setup,
        "delay": arrival + setup, "setup": setup,
        "start": f"{start_cell}.{start_port}", "end": f"{end_cell}.{end_port}",
        "start_cell": start_cell, "end_cell": end_cell, "start_type": start_cell_data["type"],
        "end_type": design.cells[end_cell]["type"],
        "start_unit": design.locator.unit(start_cell), "end_unit": design.locator.unit(end_cell),
        "start_register": design.locator.register(start_cell), "end_register": design.locator.register(end_cell),
        "start_src": design.locator.source(start_cell), "end_src": design.locator.source(end_cell),
        "start_instance": design.locator.instance(start_cell), "end_instance": design.locator.instance(end_cell),
        "start_shared": design.locator.shared(start_cell),
        "levels": levels, "carry_cells": carries, "logic": logic, "routing": routing,
        "largest_hop": hop_tiles, "span": tiles(design.xy[start_cell], design.xy[end_cell]),
        "fanout": sinks, "fanout_units": sink_units, "first_hop": first_hop or 0.0,
        "clock_to_out": clock_to_out, "hops": net_hops,
        "unregistered": unregistered_output(start_cell_data, clock_port, start_port),
        "path": path_text(design, chain, hops, clock_to_out),
    }
    r["cause"] = cause_of(r, total)
    return r


def path_text(design, chain, hops, clock_to_out):
    """One line per pin: arrival ns, increment, pin, bel position and RTL line of its cell."""
    lines, arrival = [], clock_to_out
    steps = [(clock_to_out, "clock-to-out")] + [(d, "net" if n else "cell") for d, n in hops]
    for pin, (delay, kind) in zip(chain, steps):
        if pin != chain[0]:
            arrival += delay
        cell = design.pins[pin][0]
        xy = design.xy.get(cell)
        where = f"({xy[0]},{xy[1]})" if xy else ""
        lines.append(f"{arrival:6.2f} {delay:+5.2f} {kind:12s} {design.name(pin)}  {where} "
                     f"{design.locator.source(cell) or ''}".rstrip())
    return lines


def cause_of(r, total):
    if r["unregistered"]:
        return MEMORY
    routing = r["routing"]
    if (r["start_type"] == "TRELLIS_FF" and (r["fanout"] >= FANOUT_SINKS or r["fanout_units"] > 1
                                             or r["start_shared"])
            and routing > 0 and r["first_hop"] >= FIRST_HOP_SHARE * routing):
        return FANOUT
    if total > 0 and routing >= ROUTING_SHARE * total and \
            (r["largest_hop"] >= LONG_HOP_TILES or r["span"] >= LONG_SPAN_TILES):
        return ACROSS
    if r["levels"] >= DEPTH_LEVELS and total > 0 and r["logic"] >= DEPTH_LOGIC_SHARE * total:
        return DEPTH
    return MIXED


# ---------------------------------------------------------------------------
# nextpnr log

PATH_LINE = re.compile(r"^Info:\s+(clk-to-q|source|routing|logic|setup)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$")


def log_worst(path, clock):
    """nextpnr's routed critical path of one clock: (edges, delay ns, start, end, fmax)."""
    if not os.path.isfile(path):
        raise InputError(f"nextpnr log not found: {path}")
    text = open(path, errors="replace").read()
    header = re.compile(r"^Info: Critical path report for clock '" + re.escape(clock)
                        + r"' \((\w+) -> (\w+)\):\n", re.M)
    found = list(header.finditer(text))
    if not found:
        raise InputError(f"{path}: no critical path report for clock '{clock}'")
    last = found[-1]
    total, start, end = None, None, None
    for line in text[last.end():].splitlines():
        match = PATH_LINE.match(line)
        if match:
            total = float(match.group(3))
            name = match.group(4)
            if name.startswith("Source ") and start is None:
                start = name[len("Source "):]
            if match.group(1) == "setup":
                end = name[len("Source "):] if name.startswith("Source ") else name
            continue
        if re.match(r"^Info: [\d.]+ ns logic", line) or not line.startswith("Info:") or line.strip() == "Info:":
            break
    if total is None:
        raise InputError(f"{path}: critical path report for '{clock}' has no delays")
    fmax = re.findall(r"Max frequency for clock\s+'" + re.escape(clock) + r"': ([\d.]+) MHz", text)
    return (f"{last.group(1)} -> {last.group(2)}", total, start, end, float(fmax[-1]) if fmax else None)


# ---------------------------------------------------------------------------
# Report

def fmt_path_row(r):
    return (f"{r['slack']:7.3f} {r['delay']:6.2f} {r['levels']:3d} {r['logic']:5.2f} {r['routing']:5.2f} "
            f"{r['first_hop']:5.2f} {r['largest_hop']:4d} {r['span']:4d} {r['fanout']:4d}  "
            f"{r['start_unit']} -> {r['end_unit']}  [{r['cause']}]")


def group_rows(failing, key):
    groups = collections.OrderedDict()
    for r in failing:
        k = key(r)
        g = groups.setdefault(k, {"count": 0, "worst": math.inf, "tns": 0.0, "rows": []})
        g["count"] += 1
        g["worst"] = min(g["worst"], r["slack"])
        g["tns"] += r["slack"]
        g["rows"].append(r)
    return sorted(groups.items(), key=lambda kv: (kv[1]["worst"], -kv[1]["count"]))


def most_common(values):
    return collections.Counter(values).most_common(1)[0][0]


def thresholds_text():
    return [
        "causes (first that applies, in this order):",
        f"  1 {MEMORY}: path starts at a DP16KD output with REGMODE NOREG or a MULT18X18D with REG_OUTPUT_CLK NONE",
        f"  2 {FANOUT}: starts at a TRELLIS_FF whose net has >= {FANOUT_SINKS} sinks or sinks in more than one "
        f"unit, or that synthesis shared between instances, and its first hop is >= {FIRST_HOP_SHARE:.0%} of the "
        "path's routing",
        f"  3 {ACROSS}: routing >= {ROUTING_SHARE:.0%} of the path, and a hop >= {LONG_HOP_TILES} tiles or "
        f"start-to-end >= {LONG_SPAN_TILES} tiles (Manhattan, bel positions)",
        f"  4 {DEPTH}: >= {DEPTH_LEVELS} levels of logic (a carry chain counts once) with logic (clock-to-out, "
        f"cells, setup) >= {DEPTH_LOGIC_SHARE:.0%} of the path",
        f"  otherwise '{MIXED}'",
    ]


def end_summary(rows):
    """RTL lines and pins of the endpoints of a group: 'rtl/x.sv:347 CE 20, DI 12'."""
    ends = collections.defaultdict(collections.Counter)
    for r in rows:
        where = r["end_src"] or (r["end_register"] or r["end_instance"] or r["end_cell"])
        ends[where][r["end"].rsplit(".", 1)[1].rstrip("0123456789")] += 1
    parts = []
    for where, pins in sorted(ends.items(), key=lambda kv: -sum(kv[1].values())):
        parts.append(f"{where} " + ", ".join(f"{pin} {n}" for pin, n in pins.most_common()))
    return "; ".join(parts[:4]) + (f"; +{len(parts) - 4} more" if len(parts) > 4 else "")


def start_lines(rows, lead):
    """Lines of one start cell group."""
    r = rows[0]
    units = sorted({x["end_unit"] for x in rows})
    pad = " " * len(lead)
    pins = sorted({x["start"].rsplit(".", 1)[1] for x in rows})
    start = r["start"] if len(pins) == 1 else f"{r['start_cell']} ({len(pins)} outputs: {', '.join(pins[:4])}" \
        + (", ...)" if len(pins) > 4 else ")")
    lines = [f"{lead}{start}",
             f"{pad}[{r['start_unit']}; {r['start_type']}; {r['start_src'] or 'no rtl src'}; "
             f"fan-out {r['fanout']}; to {', '.join(units)}; {most_common(x['cause'] for x in rows)}]"]
    if r["start_register"]:
        lines.append(f"{pad}register {r['start_register']}"
                     + (" (one flop shared by these instances)" if r["start_shared"] else ""))
    elif r["start_instance"]:
        lines.append(f"{pad}in {r['start_instance']} (no public name"
                     + ("; one of these instances)" if "," in r["start_instance"] else ")"))
    lines.append(f"{pad}ends: {end_summary(rows)}")
    return lines


def report(results, args, check_line, out):
    period = args.period
    failing = [r for r in results if r["slack"] < 0]
    locator = args.locator
    margin = [r for r in results if r["slack"] < args.margin] if args.margin is not None else []
    p = lambda line="": out.append(line)  # noqa: E731
    p(f"endpoints: clock {args.clock}, period {period:g} ns, sdf {args.sdf}")
    p(f"  {args.checks} inputs with a setup check on the clock, {len(results)} of them reached from a launch on it "
      f"(timed), {sum(1 for r in results if r['half_cycle'])} of these on a path between the two clock edges "
      "(half a period)")
    if check_line:
        p(check_line)
    if args.carry_note:
        p("  " + args.carry_note)
    if args.clock_note:
        p("  " + args.clock_note)
    if locator is not None:
        listed = max(args.margin or 0.0, 0.0)
        named = {c for r in results if r["slack"] < listed for c in (r["start_cell"], r["end_cell"])}
        guessed = sum(1 for c in named if c in locator.by_name)
        p(f"  units from {'the synthesized netlist' if args.netlist else 'the routed JSON'}'s public net names; "
          f"{guessed} of the {len(named)} start and end cells listed placed by their cell name only")
    tns = sum(r["slack"] for r in failing)
    wns = results[0]["slack"]
    cells = len({r["end_cell"] for r in failing})
    half = sum(1 for r in failing if r["half_cycle"])
    p(f"failing endpoints: {len(failing)} (on {cells} cells, {half} on half-cycle paths), "
      f"TNS {tns:.3f} ns, WNS {wns:.3f} ns")
    out.extend(thresholds_text())
    sets = [("failing", failing)]
    if args.margin is not None:
        sets.append((f"slack < {args.margin:g} ns", margin))
    for label, rows in sets:
        if not rows:
            p(f"\nno endpoint {label}")
            continue
        p(f"\nby start unit, end unit and cause ({label}; count, worst slack ns, sum of negative slack ns)")
        for (su, eu, cause), g in group_rows(rows, lambda r: (r["start_unit"], r["end_unit"], r["cause"])):
            neg = sum(min(0.0, x["slack"]) for x in g["rows"])
            p(f"  {g['count']:5d} {g['worst']:7.3f} {neg:9.3f}  {su} -> {eu}  [{cause}]")
        p(f"\nby cause ({label})")
        for (cause,), g in group_rows(rows, lambda r: (r["cause"],)):
            p(f"  {g['count']:5d} {g['worst']:7.3f}  {cause}")
        groups = group_rows(rows, lambda r: (r["start_cell"],))
        shown = groups if args.all_starts else groups[:args.starts]
        p(f"\nby start cell ({label}; {len(groups)} start cells"
          + ("" if len(shown) == len(groups) else f", worst {len(shown)} shown") + "; count, worst slack ns)")
        for (start,), g in shown:
            out.extend(start_lines(g["rows"], f"  {g['count']:5d} {g['worst']:7.3f}  "))
    if failing:
        p(f"\nworst {min(args.top, len(failing))} failing endpoints "
          "(slack, delay, levels, logic, routing, first hop ns; largest hop, start-to-end tiles; "
          "start fan-out)")
        for r in failing[:args.top]:
            p("  " + fmt_path_row(r))
            p(f"      {r['start']}  ->  {r['end']}  ({r['edges']}; end src {r['end_src'] or '-'})")
    if args.paths:
        for r in failing[:args.paths]:
            p(f"\npath to {r['end']}: slack {r['slack']:.3f} ns, {r['edges']}")
            for line in r["path"]:
                p(f"    {line}")
    half_rows = [r for r in results if r["half_cycle"] and r["slack"] < (args.margin or 0.0)]
    if half_rows:
        p(f"\nhalf-cycle paths (between the two edges) with slack < {args.margin or 0.0:g} ns: {len(half_rows)}")
        for r in half_rows[:10]:
            p(f"  {r['slack']:7.3f} {r['edges']}  {r['start']} -> {r['end']}")


def rtl_name(r, side):
    """Register (or instance and RTL line) of the start or end of a path, else its cell."""
    name = r[side + "_register"] or r[side + "_instance"]
    if not name:
        return r[side + "_cell"]
    return name + (f" ({r[side + '_src']})" if r[side + "_src"] and not r[side + "_register"] else "")


def brief_report(results, args, check_line, out):
    """A few lines for a run record: totals, the log check, the groups and the worst endpoints."""
    failing = [r for r in results if r["slack"] < 0]
    p = lambda line="": out.append(line)  # noqa: E731
    cells = len({r["end_cell"] for r in failing})
    p(f"endpoints {args.clock}: {len(failing)} failing on {cells} cells, "
      f"TNS {sum(r['slack'] for r in failing):.3f} ns, WNS {results[0]['slack']:.3f} ns "
      f"at {args.period:g} ns; {len(results)} endpoints timed")
    if check_line:
        p("  " + check_line)
    if not failing:
        return
    p("  by start unit, end unit and cause (count, worst slack ns)")
    for (su, eu, cause), g in group_rows(failing, lambda r: (r["start_unit"], r["end_unit"], r["cause"])):
        p(f"  {g['count']:5d} {g['worst']:7.3f}  {su} -> {eu}  [{cause}]")
    groups = group_rows(failing, lambda r: (r["start_cell"],))
    p(f"  by start cell ({len(groups)}; count, worst slack ns)")
    for (start,), g in groups[:args.top]:
        r = g["rows"][0]
        p(f"  {g['count']:5d} {g['worst']:7.3f}  {rtl_name(r, 'start')} -> {end_summary(g['rows'])}")
    p(f"  worst {min(args.top, len(failing))} endpoints (slack ns, levels, routing ns, largest hop tiles)")
    for r in failing[:args.top]:
        p(f"  {r['slack']:7.3f} {r['levels']:3d} {r['routing']:5.2f} {r['largest_hop']:4d}  "
          f"{rtl_name(r, 'start')} -> {rtl_name(r, 'end')} {r['end'].rsplit('.', 1)[1]}  [{r['cause']}]")


def compare_log(results, log_path, clock):
    edges, total, start, end, fmax = log_worst(log_path, clock)
    same = [r for r in results if r["edges"] == edges]
    if not same:
        raise InputError(f"no {edges} path here to compare with the log's worst {clock} path")
    ours = max(same, key=lambda r: r["delay"])
    difference = ours["delay"] - total
    line = (f"nextpnr log {edges}: worst {total:.2f} ns"
            + (f" ({fmax:.2f} MHz)" if fmax else "")
            + f" {start} -> {end}; here {ours['delay']:.3f} ns {ours['start']} -> {ours['end']}, "
            f"difference {difference:+.3f} ns")
    return line, abs(difference) <= LOG_TOLERANCE_NS


def slim(r):
    keep = dict(r)
    keep.pop("path", None)
    return keep


def union_report(paths, args, out):
    """Failing endpoints over several saved runs (--save), grouped as one."""
    runs = []
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"saved result not found: {path}")
        with open(path) as handle:
            runs.append(json.load(handle))
    p = lambda line="": out.append(line)  # noqa: E731
    p(f"union of {len(runs)} runs: " + ", ".join(r["label"] for r in runs))
    for run in runs:
        failing = [r for r in run["endpoints"] if r["slack"] < 0]
        p(f"  {run['label']}: {len(failing)} failing endpoints, TNS {sum(r['slack'] for r in failing):.3f} ns, "
          f"WNS {min((r['slack'] for r in run['endpoints']), default=0.0):.3f} ns")
    limit = args.margin if args.margin is not None else 0.0
    p(f"\nby start unit, end unit and cause, slack < {limit:g} ns "
      "(seeds where present; endpoints per seed; worst slack ns)")
    table = collections.defaultdict(lambda: collections.defaultdict(list))
    starts = collections.defaultdict(lambda: collections.defaultdict(list))
    for run in runs:
        for r in run["endpoints"]:
            if r["slack"] < limit:
                table[(r["start_unit"], r["end_unit"], r["cause"])][run["label"]].append(r)
                starts[r["start_cell"]][run["label"]].append(r)
    labels = [run["label"] for run in runs]

    def line(per_run):
        counts = "/".join(str(len(per_run.get(label, []))) for label in labels)
        worst = min(r["slack"] for rows in per_run.values() for r in rows)
        return counts, worst

    rows = []
    for key, per_run in table.items():
        counts, worst = line(per_run)
        rows.append((worst, key, len(per_run), counts))
    for worst, (su, eu, cause), present, counts in sorted(rows):
        p(f"  {present}/{len(runs)} {counts:>15s} {worst:7.3f}  {su} -> {eu}  [{cause}]")
    p(f"\nby start cell, slack < {limit:g} ns, worst {args.starts} (seeds; endpoints per seed; worst slack ns)")
    rows = []
    for start, per_run in starts.items():
        counts, worst = line(per_run)
        rows.append((worst, start, len(per_run), counts, [r for run_rows in per_run.values() for r in run_rows]))
    for worst, start, present, counts, group in sorted(rows, key=lambda x: (x[0], x[1]))[:args.starts]:
        group.sort(key=lambda r: r["slack"])
        out.extend(start_lines(group, f"  {present}/{len(runs)} {counts:>15s} {worst:7.3f}  "))


# The method, for --help
EPILOG = """\
Every endpoint is timed from the SDF that nextpnr writes (--sdf) and the routed
JSON (--write): launch at the clocked outputs of every cell on the clock,
propagation through the combinational IOPATH arcs and the routed INTERCONNECT
delays, capture at every input with a setup check on the clock. Max delays
are used and there is no clock skew, as in nextpnr's own report. Paths between
the two edges of the clock get half a period. Exit status: 0 when the
analysis ran (whatever the slack), 2 on an input that cannot be read or
trusted, 3 when the worst path differs from the nextpnr log's by more than
LOG_TOLERANCE_NS."""


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sdf", help="SDF written by nextpnr-ecp5 --sdf")
    parser.add_argument("--json", help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--clock", default="$glbnet$dp_clk", help="clock net (default %(default)s)")
    parser.add_argument("--period", type=float, default=10.0, help="clock period in ns (default %(default)s)")
    parser.add_argument("--log", help="nextpnr log: its worst path of the clock must match within "
                                      f"{LOG_TOLERANCE_NS} ns")
    parser.add_argument("--speed", choices=["6", "7", "8", "8_5G"],
                        help="speed grade, for the carry correction of a reloaded design (found from the SDF)")
    parser.add_argument("--netlist", help="synthesized netlist (yosys JSON), for the RTL names of flops")
    parser.add_argument("--margin", type=float, help="also group every endpoint with slack below this (ns)")
    parser.add_argument("--top", type=int, default=10, help="failing endpoints listed one by one")
    parser.add_argument("--starts", type=int, default=15, help="start cells listed")
    parser.add_argument("--all-starts", action="store_true", help="list every start cell")
    parser.add_argument("--paths", type=int, default=0, help="full pin lists of the worst N paths")
    parser.add_argument("--brief", action="store_true", help="totals, groups and worst endpoints only")
    parser.add_argument("--save", help="write every endpoint under the margin (or failing) to this JSON file")
    parser.add_argument("--label", help="name of this run in --save and --union")
    parser.add_argument("--union", nargs="+", metavar="SAVED", help="group saved runs instead of analysing")
    args = parser.parse_args(argv)
    out = []
    try:
        if args.union:
            union_report(args.union, args, out)
            print("\n".join(out))
            return 0
        if not args.sdf or not args.json:
            parser.error("--sdf and --json are needed (or --union)")
        design = Design(args.sdf, args.json, args.clock, args.netlist, args.speed)
        results = analyse(design, args.period)
        args.locator = design.locator
        args.carry_note = design.carry_note
        args.checks = len(design.check)
        args.clock_note = design.clock_note
        check_line, matched = (None, True)
        if args.log:
            check_line, matched = compare_log(results, args.log, args.clock)
        (brief_report if args.brief else report)(results, args, check_line, out)
        if args.save:
            limit = args.margin if args.margin is not None else 0.0
            with open(args.save, "w") as handle:
                json.dump({"label": args.label or args.sdf, "clock": args.clock, "period": args.period,
                           "endpoints": [slim(r) for r in results if r["slack"] < max(limit, 0.0)]},
                          handle)
        print("\n".join(out))
        if not matched:
            print(f"endpoints: ERROR: worst path differs from the nextpnr log by more than "
                  f"{LOG_TOLERANCE_NS} ns", file=sys.stderr)
            return 3
        return 0
    except InputError as error:
        if out:
            print("\n".join(out))
        print(f"endpoints: ERROR: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
