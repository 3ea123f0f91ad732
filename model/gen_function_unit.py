#!/usr/bin/env python3
"""Function unit generator

Writes rtl/lane/bgu_function_unit.sv from the schedule in this file. Terms
enter the function unit at most every third cycle, always in the same phase of
a three-cycle count, so each of its 16x16 multipliers has three slots, one in
each phase, and a slot has one fixed offset from the entry. The terms of the
three types share a slot at that offset with an operation of their own. A
result stays in its multiplier for one cycle and a one-cycle step keeps its
result for three, and the generator adds a copy register for every three
cycles that a value must live beyond that.

With --table the script prints the schedule as a table for the document
Verdigris-BGU arithmetic instead.
"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "rtl", "lane", "bgu_function_unit.sv")

TYPES = {"B": ("TYPE_BOND", "bond"), "A": ("TYPE_ANGLE", "angle"), "H": ("TYPE_DIHEDRAL", "dihedral")}
UNITS = 8

# Inputs from the queue entry, valid at offsets 0 to 2
INPUTS = {
    "x": ("scalar_t", "entry.x"),
    "y": ("scalar_t", "entry.y"),
    "z": ("scalar_t", "entry.z"),
    "k": ("scalar_t", "entry.k"),
    "p0": ("logic [15:0]", "entry.param[15:0]"),
    "p1": ("logic [15:0]", "entry.param[31:16]"),
    "p2": ("logic [15:0]", "entry.param[47:32]"),
    "zneg": ("logic", "entry.z.sign"),
    "kneg": ("logic [2:0]", "entry.k_negative"),
    "shift_m": ("logic [5:0]", "entry.shift_m"),
    "shift_n": ("logic [5:0]", "entry.shift_n"),
}

PI = ("16'd51472", "-EXPONENT_BITS'(14)")
PI_SQUARED = ("16'd40426", "-EXPONENT_BITS'(12)")

# Views of a multiplier result
VIEWS = {
    "scalar": ("scalar_t", "product_scalar({r})"),
    "top16": ("logic [15:0]", "{r}.product[31:16]"),
    "signed": ("logic signed [32:0]", "signed_product({r}.product, {r}.sign)"),
    "raw": ("unit_result_t", "{r}"),
}


def mul(name, types, offset, unit, a, b, view="scalar", sign=None, note=""):
    """a and b are (mantissa, exponent, sign) expressions; a plain name stands for a scalar value."""
    return dict(kind="mul", name=name, types=types, offset=offset, unit=unit, a=a, b=b, view=view, sign=sign,
                note=note)


def rsq(name, types, offset, value, note=""):
    return dict(kind="rsq", name=name, types=types, offset=offset, value=value, note=note)


def atan(name, types, offset, value, note=""):
    return dict(kind="atan", name=name, types=types, offset=offset, value=value, note=note)


def step(name, types, offset, sv_type, expr, note="", share=None, args=(), post="{out}"):
    """A one-cycle step. With share, the step uses a shared circuit of that kind on the given arguments, and
    post turns the circuit's output into the value."""
    return dict(kind="step", name=name, types=types, offset=offset, sv_type=sv_type, expr=expr, note=note,
                share=share, args=args, post=post)


# Shared one-cycle circuits: argument types, output type and function. Steps of one kind whose offsets fall in
# different phases of the three-cycle count use one circuit, as the multipliers do.
SHARED = {
    "normalize": (("logic [39:0]", "logic", "logic signed [EXPONENT_BITS-1:0]"), "scalar_t",
                  "scaled(normalized({0}), {1}, {2})"),
    "fixed16": (("scalar_t",), "logic [15:0]", "fixed16({0})"),
    "saturate": (("logic [15:0]", "logic signed [EXPONENT_BITS-1:0]"), "logic [31:0]", "fixed_saturated({0}, {1})"),
    "shifts": (("scalar_t", "scalar_t", "scalar_t", "scalar_t", "logic"), "block_shift_t",
               "block_shifts('{{{0}, {1}, {2}, {3}}}, {4} ? 4 : 3)"),
    "align": (("scalar_t", "scalar_t", "scalar_t", "scalar_t", "block_shift_t"), "dihedral_coef_t",
              "'{{am: aligned({0}, {4}.amount[0]), bm: aligned({1}, {4}.amount[1]), an: aligned({2}, {4}.amount[2]), "
              "cn: aligned({3}, {4}.amount[3]), exponent: {4}.exponent}}"),
}


def fixed(name):
    return ("{%s}" % name, "'0", "1'b0")


def magnitude(field):
    return ("{%s}" % field, "'0", "1'b0")


# Terms of the coefficient blocks, with the signs and exponent steps of the model: A = h r delta / 4,
# B = -h (c/x) delta / 4, C = -h (c/y) delta / 4; Am = -(dE/dc) r 2^(-2-sm), Bm = (dE/dc)(c/x) 2^(-2-sm), and An,
# Cn likewise with sn
ANGLE_TERMS = ("scaled({ca}, {ca}.sign, -EXPONENT_BITS'(2))", "scaled({cb}, !{cb}.sign, -EXPONENT_BITS'(2))",
               "scaled({cc}, !{cc}.sign, -EXPONENT_BITS'(2))", "'0")
DIHEDRAL_TERMS = ("scaled({sr}, !{sr}.sign, -EXPONENT_BITS'(2) - EXPONENT_BITS'({shift_m}))",
                  "scaled({bm}, {bm}.sign, -EXPONENT_BITS'(2) - EXPONENT_BITS'({shift_m}))",
                  "scaled({sr}, !{sr}.sign, -EXPONENT_BITS'(2) - EXPONENT_BITS'({shift_n}))",
                  "scaled({cn}, {cn}.sign, -EXPONENT_BITS'(2) - EXPONENT_BITS'({shift_n}))")

# The schedule. Offsets count from the entry, so a multiplier issued at offset n gives its result at n + 2.
SCHEDULE = [
    # Cosine front, shared by angles and dihedrals
    mul("P", "AH", 0, 0, "x", "y", note="P = x y"),
    rsq("r", "AH", 2, "{P}", note="r = 1/sqrt(P)"),
    mul("cos", "AH", 4, 0, "z", "r", note="cosine z r, with the sign of z"),
    mul("r2", "AH", 5, 0, "r", "r", note="r^2"),
    mul("iy", "AH", 7, 1, "x", "r2", note="1/y = x r^2"),
    mul("ix", "AH", 8, 3, "y", "r2", note="1/x = y r^2"),
    mul("ciy", "AH", 10, 3, "cos", "iy", note="c/y"),
    mul("cix", "AH", 11, 5, "cos", "ix", note="c/x"),

    # Angle
    mul("Q", "A", 0, 1, "z", "z", note="Q = z^2"),
    step("D", "A", 2, "logic [31:0]", "sine_residue({P}, {Q})", note="D = P - Q, at least P 2^-14"),
    step("Dn", "A", 3, "scalar_t", None, note="D normalized", share="normalize",
         args=("40'({D})", "1'b0", "{P}.exponent - EXPONENT_BITS'(16)")),
    rsq("rd", "A", 4, "{Dn}", note="1/sqrt(D)"),
    step("larger", "A", 4, "logic", "sine_larger({Dn}, {Q})", note="sin >= |cos|"),
    mul("kpi", "A", 5, 1, "k", ("16'd51472", "-EXPONENT_BITS'(14)", "1'b0"), note="k pi"),
    mul("rootP", "A", 5, 2, "P", "r", note="sqrt(P) = P r"),
    rsq("rq", "A", 6, "{Q}", note="1/sqrt(Q)"),
    mul("rootD", "A", 6, 2, "Dn", "rd", note="sqrt(D) = D rd"),
    mul("rsin", "A", 7, 2, "rd", "rootP", note="1/sin = rd sqrt(P)"),
    mul("tan", "A", 8, 4,
        ("{larger} ? {z}.mantissa : {rootD}.mantissa", "{larger} ? {z}.exponent : {rootD}.exponent", "1'b0"),
        ("{larger} ? {rd}.mantissa : {rq}.mantissa", "{larger} ? {rd}.exponent : {rq}.exponent", "1'b0"),
        note="tangent of the octant: |z| rd or sqrt(D) rq"),
    mul("krs", "A", 9, 3, "kpi", "rsin", note="h = k pi / sin"),
    step("t16", "A", 10, "logic [15:0]", None, note="tangent in Q0.16", share="fixed16", args=("{tan}",)),
    atan("phi", "A", 11, "{t16}", note="arctangent"),
    mul("hr", "A", 11, 6, "krs", "r", note="h r"),
    step("delta", "A", 13, "logic signed [24:0]", "angle_deviation({phi}, {larger}, {zneg}, {p1})",
         note="theta - 64 theta0"),
    mul("hb", "A", 13, 4, "krs", "cix", note="h c/x"),
    mul("hc", "A", 13, 5, "krs", "ciy", note="h c/y"),
    step("nd", "A", 14, "scalar_t", None, note="|delta| normalized, with the sign of delta", share="normalize",
         args=("magnitude40(41'({delta}))", "{delta}[24]", "'0")),
    mul("kpi2", "A", 14, 7, "k", ("16'd40426", "-EXPONENT_BITS'(12)", "1'b0"), note="k pi^2"),
    mul("ca", "A", 15, 4, "hr", "nd", note="h r delta"),
    mul("cb", "A", 15, 5, "hb", "nd", note="h (c/x) delta"),
    mul("cc", "A", 15, 6, "hc", "nd", note="h (c/y) delta"),
    mul("dd", "A", 16, 7, "nd", "nd", note="delta^2"),
    step("top", "A", 17, "block_shift_t", None, note="common exponent and shifts", share="shifts",
         args=ANGLE_TERMS + ("1'b0",)),
    mul("E", "A", 18, 7, "kpi2", "dd", note="k pi^2 delta^2"),
    step("coef", "A", 18, "angle_coef_t", None, note="A, B, C out", share="align", args=ANGLE_TERMS + ("{top}",),
         post="'{{c: {out}.an, b: {out}.bm, a: {out}.am, exponent: {out}.exponent}}"),
    step("energy", "A", 20, "logic [31:0]", None, note="energy out", share="saturate",
         args=("{E}.mantissa", "{E}.exponent - EXPONENT_BITS'(36)")),

    # Dihedral
    step("c16", "H", 6, "logic [15:0]", None, note="c16 = |cos| in Q0.16", share="fixed16", args=("{cos}",)),
    mul("c2", "H", 7, 2, fixed("c16"), fixed("c16"), view="top16", note="c2 = c16^2 >> 16"),
    mul("k2c", "H", 8, 4, magnitude("p1"), fixed("c16"), view="signed", sign="{kneg}[1] ^ {zneg}",
        note="k2 c"),
    mul("k3c2", "H", 9, 3, magnitude("p2"), fixed("c2"), view="signed", sign="{kneg}[2]", note="k3 c2"),
    mul("c3", "H", 11, 6, fixed("c2"), fixed("c16"), view="top16", note="c3 = c2 c16 >> 16"),
    step("slope", "H", 11, "logic signed [40:0]",
         "series_slope(signed_k({p0}, {kneg}[0]), signed_k({p2}, {kneg}[2]), {k2c}, {k3c2})",
         note="dE/dc"),
    step("ns", "H", 12, "scalar_t", None, note="|dE/dc| normalized, with its sign", share="normalize",
         args=("magnitude40({slope})", "{slope}[40]", "'0")),
    mul("sr", "H", 13, 6, "ns", "r", note="(dE/dc) r"),
    mul("bm", "H", 13, 4, "ns", "cix", note="(dE/dc) c/x"),
    mul("cn", "H", 13, 5, "ns", "ciy", note="(dE/dc) c/y"),
    mul("k2c2", "H", 14, 7, magnitude("p1"), fixed("c2"), view="signed", sign="{kneg}[1]", note="k2 c2"),
    mul("k1c", "H", 15, 4, magnitude("p0"), fixed("c16"), view="signed", sign="{kneg}[0] ^ {zneg}",
        note="k1 c"),
    mul("k3c", "H", 15, 5, magnitude("p2"), fixed("c16"), view="signed", sign="{kneg}[2] ^ {zneg}",
        note="k3 c"),
    mul("k3c3", "H", 15, 6, magnitude("p2"), fixed("c3"), view="signed", sign="{kneg}[2] ^ {zneg}",
        note="k3 c3"),
    step("top", "H", 15, "block_shift_t", None, note="common exponent and shifts", share="shifts",
         args=DIHEDRAL_TERMS + ("1'b1",)),
    step("coef", "H", 16, "dihedral_coef_t", None, note="Am, Bm, An, Cn out", share="align",
         args=DIHEDRAL_TERMS + ("{top}",)),
    step("esum", "H", 17, "logic signed [40:0]",
         "series_partial(signed_k({p0}, {kneg}[0]), signed_k({p2}, {kneg}[2]), {k1c}, {k3c}, "
         "{k2c2})", note="energy less 4 k3 c3"),
    step("energy", "H", 18, "logic signed [31:0]", "series_energy({esum}, {k3c3})", note="energy out"),

    # Bond
    rsq("rs", "B", 2, "{x}", note="1/|r| = 1/sqrt(s)"),
    mul("len", "B", 4, 0, "x", "rs", view="raw", note="|r| = s / sqrt(s), full product"),
    mul("krs", "B", 5, 0, "k", "rs", note="k / |r|"),
    step("delta", "B", 6, "logic signed [24:0]",
         "bond_deviation({len}, {p1})", note="|r| - 16 r0"),
    step("nd", "B", 7, "scalar_t", None, note="|delta| normalized, with the sign of -delta", share="normalize",
         args=("magnitude40(41'({delta}))", "!{delta}[24] && {delta} != '0", "'0")),
    mul("g", "B", 8, 3, "krs", "nd", note="g = (k/|r|) |delta|"),
    mul("kd", "B", 8, 4, "k", "nd", note="k |delta|"),
    mul("e", "B", 10, 3, "kd", "nd", note="k delta^2"),
    step("coef", "B", 11, "bond_coef_t", "bond_block({g})", note="scale of r out"),
    step("energy", "B", 13, "logic [31:0]", None, note="energy out", share="saturate",
         args=("{e}.mantissa", "{e}.exponent - EXPONENT_BITS'(24)")),
]

OUTPUTS = {"B": ("coef", "energy"), "A": ("coef", "energy"), "H": ("coef", "energy")}
COEF_OFFSETS = {"B": "BOND_COEF", "A": "ANGLE_COEF", "H": "DIHEDRAL_COEF"}

PLACEHOLDER = re.compile(r"\{(\w+)\}")


class Schedule:
    def __init__(self, ops):
        self.ops = ops
        self.values = {}      # (type, name) -> value record
        self.chains = {}      # (source expression, last valid offset) -> chain record
        for op in ops:
            for t in op["types"]:
                key = (t, op["name"])
                if key in self.values:
                    sys.exit(f"gen_function_unit: {op['name']} defined twice for {t}")
                self.values[key] = op
        self.check_slots()

    # Primary register of a value and the offsets in which it holds it
    def primary(self, t, name):
        if name in INPUTS:
            sv_type, expr = INPUTS[name]
            return expr, sv_type, 0, 2
        if (t, name) not in self.values:
            sys.exit(f"gen_function_unit: {name} is not a value of type {t}")
        op = self.values[(t, name)]
        if op["kind"] == "mul":
            sv_type, view = VIEWS[op["view"]]
            expr = view.format(r=f"unit_result[{op['unit']}]")
            return expr, sv_type, op["offset"] + 2, op["offset"] + 2
        if op["kind"] == "rsq":
            return "rsqrt_result", "scalar_t", op["offset"] + 2, op["offset"] + 2
        if op["kind"] == "atan":
            return "atan_result", "logic [18:0]", op["offset"] + 2, op["offset"] + 2
        register = self.step_register(op)
        return register, op["sv_type"], op["offset"] + 1, op["offset"] + 3

    @staticmethod
    def step_register(op):
        return f"{'_'.join(TYPES[t][1] for t in op['types'])}_{op['name'].lower()}_r"

    def resolve(self, t, name, offset):
        expr, sv_type, first, last = self.primary(t, name)
        if offset < first:
            sys.exit(f"gen_function_unit: {name} of {t} is read at {offset} but is valid from {first}")
        if offset <= last:
            return expr
        copy = (offset - last - 1) // 3
        chain = self.chains.setdefault((expr, last), dict(source=expr, sv_type=sv_type, last=last, length=0,
                                                          types=set(), name=None, values=set()))
        chain["length"] = max(chain["length"], copy + 1)
        chain["types"].add(t)
        chain["values"].add(name)
        return ("chain", (expr, last), copy)

    def substitute(self, t, text, offset):
        def replace(match):
            found = self.resolve(t, match.group(1), offset)
            if isinstance(found, tuple):
                return "\0%d\0" % self.deferred(found)
            return found
        return PLACEHOLDER.sub(replace, text)

    def deferred(self, found):
        self.pending.append(found)
        return len(self.pending) - 1

    def finish(self, text):
        def replace(match):
            _, key, copy = self.pending[int(match.group(1))]
            return f"{self.chains[key]['name']}_{copy}"
        return re.sub("\0(\\d+)\0", replace, text)

    def check_slots(self):
        slots = {}
        for op in self.ops:
            if op["kind"] in ("mul", "rsq", "atan"):
                unit = op.get("unit", op["kind"])
                phase = op["offset"] % 3
                known = slots.setdefault((unit, phase), {"offset": op["offset"], "types": set()})
                if known["offset"] != op["offset"]:
                    sys.exit(f"gen_function_unit: unit {unit} phase {phase} is used at offsets "
                             f"{known['offset']} and {op['offset']}")
                for t in op["types"]:
                    if t in known["types"]:
                        sys.exit(f"gen_function_unit: unit {unit} at offset {op['offset']} is used twice by {t}")
                    known["types"].add(t)


def operand(spec):
    if isinstance(spec, str):
        return ("{%s}.mantissa" % spec, "{%s}.exponent" % spec, "{%s}.sign" % spec)
    return spec


def emit(schedule):
    s = schedule
    s.pending = []
    lines = []
    out = lines.append
    offsets = max(op["offset"] for op in s.ops) + 2

    # Resolve every operand first, so that the copy chains are known
    units = {u: [] for u in range(UNITS)}
    rsqs, atans, steps = [], [], []
    for op in s.ops:
        for t in op["types"]:
            o = op["offset"]
            if op["kind"] == "mul":
                a, ea, sa = (s.substitute(t, x, o) for x in operand(op["a"]))
                b, eb, sb = (s.substitute(t, x, o) for x in operand(op["b"]))
                sign = s.substitute(t, op["sign"], o) if op["sign"] else f"{sa} ^ {sb}"
                units[op["unit"]].append(dict(t=t, o=o, a=a, ea=ea, b=b, eb=eb, sign=sign, op=op))
            elif op["kind"] == "rsq":
                rsqs.append(dict(t=t, o=o, value=s.substitute(t, op["value"], o), op=op))
            elif op["kind"] == "atan":
                atans.append(dict(t=t, o=o, value=s.substitute(t, op["value"], o), op=op))
        if op["kind"] == "step":
            if op["share"]:
                args = {t: [s.substitute(t, a, op["offset"]) for a in op["args"]] for t in op["types"]}
                steps.append(dict(op=op, args=args))
            else:
                exprs = {t: s.substitute(t, op["expr"], op["offset"]) for t in op["types"]}
                steps.append(dict(op=op, exprs=exprs))

    for chain in s.chains.values():
        chain["name"] = f"copy_{'_'.join(sorted(v.lower() for v in chain['values']))}_{chain['last']}"

    used = set()

    def at(o, types):
        terms = []
        for t in sorted(types, key="BAH".index):
            used.add((o, t))
            terms.append(f"term_at[{o}][{TYPES[t][0]}]")
        return " || ".join(terms)

    def clocked(name, enable, body, indent="  "):
        out(f"{indent}logic {name}_clk;")
        out("")
        out(f"{indent}bgu_clock_gate u_{name}_gate (.clk(clk), .enable(run && ({enable})), .test_enable(scan_en), "
            f".gated_clk({name}_clk));")
        out("")
        out(f"{indent}always_ff @(posedge {name}_clk) begin")
        for line in body:
            out(f"{indent}  {line}")
        out(f"{indent}end")
        out("")

    def and_or(target, width, choices):
        merged = {}
        for sel, expr in choices:
            merged.setdefault(s.finish(expr), []).append(sel)
        terms = []
        for expr, sels in merged.items():
            sel = " || ".join(sels)
            if width == 1:
                terms.append(f"(({sel}) && ({expr}))")
            else:
                terms.append(f"({{{width}{{{sel}}}}} & {width}'({expr}))")
        out(f"  assign {target} = " + ("\n      | ".join(terms)) + ";")

    # Units: each distinct operand set is one choice, with a select register loaded a cycle ahead
    lines.clear()
    selects = []

    def choices_of(slots, fields):
        merged = {}
        for x in slots:
            key = tuple(s.finish(x[f]) for f in fields)
            merged.setdefault(key, []).append((x["o"], x["t"]))
        return list(merged.items())

    def select_terms(name, count, places):
        sources = []
        for o, t in sorted(places):
            if o > 0:
                used.add((o - 1, t))
                sources.append(f"term_at[{o - 1}][{TYPES[t][0]}]")
            else:
                sources.append(f"start_next[{TYPES[t][0]}]")
        selects.append((f"{name}[{count[0]}]", " || ".join(dict.fromkeys(sources))))
        count[0] += 1
        return f"{name}[{count[0] - 1}]"

    def emit_choices(issue, name, fields, widths, targets, slots):
        choices = choices_of(slots, fields)
        count = [0]
        sels = [select_terms(name, count, places) for key, places in choices]
        out(f"  logic [{count[0] - 1}:0] {name};")
        out(f"  assign {issue} = {' || '.join(f'({x})' for x in sels)};")
        for field, (target, width) in enumerate(zip(targets, widths)):
            and_or(target, width, [(sel, key[field]) for sel, (key, places) in zip(sels, choices)])
        return choices

    fields = ("a", "b", "ea", "eb", "sign")
    for u in range(UNITS):
        slots = units[u]
        notes = ", ".join(f"{x['op']['name']} ({TYPES[x['t']][1]}) at {x['o']}" for x in slots)
        out(f"  // Multiplier {u}: {notes}")
        emit_choices(f"unit_issue[{u}]", f"unit_select_{u}", fields,
                     (16, 16, "EXPONENT_BITS", "EXPONENT_BITS", 1),
                     (f"unit_a[{u}]", f"unit_b[{u}]", f"unit_exponent_a[{u}]", f"unit_exponent_b[{u}]",
                      f"unit_sign[{u}]"), slots)
        out("")
    unit_text = lines[:]
    lines.clear()

    # Reciprocal square root and arctangent
    out("  // Reciprocal square root: " + ", ".join(f"{x['op']['name']} ({TYPES[x['t']][1]}) at {x['o']}" for x in rsqs))
    emit_choices("rsqrt_issue", "rsqrt_select", ("value",), ("$bits(scalar_t)",), ("rsqrt_value",), rsqs)
    out("")
    out("  // Arctangent: " + ", ".join(f"{x['op']['name']} ({TYPES[x['t']][1]}) at {x['o']}" for x in atans))
    emit_choices("atan_issue", "atan_select", ("value",), (16,), ("atan_tangent",), atans)
    out("")
    out("  // Selects for the next cycle")
    out("  always_ff @(posedge control_clk) begin")
    out("    if (!rst_n) begin")
    for target, _ in selects:
        out(f"      {target} <= 1'b0;")
    out("    end else begin")
    for target, expr in selects:
        out(f"      {target} <= {expr};")
    out("    end")
    out("  end")
    out("")
    special_text = lines[:]
    lines.clear()

    # Shared circuits: a step joins the first circuit of its kind whose phase is free
    circuits = []
    for item in steps:
        op = item["op"]
        if not op["share"]:
            continue
        for circuit in circuits:
            if circuit["kind"] == op["share"] and all(x["op"]["offset"] % 3 != op["offset"] % 3
                                                      or x["op"]["offset"] == op["offset"] for x in circuit["steps"]):
                circuit["steps"].append(item)
                break
        else:
            circuits.append(dict(kind=op["share"], steps=[item]))
    for index, circuit in enumerate(circuits):
        arg_types, out_type, function = SHARED[circuit["kind"]]
        name = f"{circuit['kind']}_{index}"
        circuit["name"] = name
        notes = ", ".join(f"{x['op']['name']} ({TYPES[t][1]}) at {x['op']['offset']}"
                          for x in circuit["steps"] for t in x["op"]["types"])
        out(f"  // Shared {circuit['kind']}: {notes}")
        for position, arg_type in enumerate(arg_types):
            out(f"  {arg_type} {name}_arg{position};")
        out(f"  {out_type} {name}_out;")
        out("")
        for position, arg_type in enumerate(arg_types):
            width = f"$bits({arg_type})" if arg_type.endswith("_t") else (
                "EXPONENT_BITS" if "EXPONENT_BITS" in arg_type else str(
                    1 if arg_type == "logic" else int(re.search(r"\[(\d+):0\]", arg_type).group(1)) + 1))
            and_or(f"{name}_arg{position}", width if width != "1" else 1,
                   [(at(x["op"]["offset"], t), x["args"][t][position]) for x in circuit["steps"] for t in x["op"]["types"]])
        out(f"  assign {name}_out = " + function.format(*[f"{name}_arg{position}" for position in range(len(arg_types))]) + ";")
        out("")

    # One-cycle steps
    for item in steps:
        op = item["op"]
        if op["share"]:
            circuit = next(c for c in circuits if item in c["steps"])
            item["exprs"] = {t: op["post"].format(out=f"{circuit['name']}_out") for t in op["types"]}
        name = s.step_register(op)
        out(f"  // {op['note'][0].upper() + op['note'][1:]}, {', '.join(TYPES[t][1] for t in op['types'])} at {op['offset']}")
        out(f"  {op['sv_type']} {name};")
        out("")
        if len(op["types"]) == 1:
            t = op["types"]
            clocked(name, at(op["offset"], t), [f"{name} <= {item['exprs'][t]};"])
        else:
            clocked(name, at(op["offset"], op["types"]),
                    [f"{name} <= " + " : ".join(f"{at(op['offset'], t)} ? {item['exprs'][t]}" for t in op["types"][:-1])
                     + f" : {item['exprs'][op['types'][-1]]};"])
    step_text = lines[:]
    lines.clear()

    # Copy chains
    for key, chain in sorted(s.chains.items(), key=lambda item: (item[1]["last"], item[1]["name"])):
        types = "".join(sorted(chain["types"], key="BAH".index))
        out(f"  // {', '.join(sorted(chain['values']))} of {', '.join(TYPES[t][1] for t in types)}, "
            f"kept from {chain['last'] + 1} to {chain['last'] + 3 * chain['length']}")
        for copy in range(chain["length"]):
            out(f"  {chain['sv_type']} {chain['name']}_{copy};")
        out("")
        for copy in range(chain["length"]):
            load = chain["last"] + 3 * copy
            source = chain["source"] if copy == 0 else f"{chain['name']}_{copy - 1}"
            clocked(f"{chain['name']}_{copy}", at(load, types), [f"{chain['name']}_{copy} <= {s.finish(source)};"])
    copy_text = lines[:]
    lines.clear()

    header = f"""// Function unit
// Generated by model/gen_function_unit.py. Do not edit, run the generator.

module bgu_function_unit
  import bgu_compute_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,

  // Entry, one bit for each type, in the cycle before the first phase of the three-cycle count; entry is
  // loaded at the same edge and holds from offset 0 to 2
  input  logic [2:0] start_next,
  input  fu_input_t entry,

  output bond_coef_t bond_coef,
  output logic [31:0] bond_energy,
  output angle_coef_t angle_coef,
  output logic [31:0] angle_energy,
  output dihedral_coef_t dihedral_coef,
  output logic signed [31:0] dihedral_energy
);

  localparam int OFFSETS = {offsets};

  // Offset control: the term at each offset, one bit for each type, so that every select comes from a
  // register
  logic [2:0] term_at [OFFSETS];
  logic control_clk;

  bgu_clock_gate u_control_gate (.clk(clk), .enable(run || !rst_n), .test_enable(scan_en), .gated_clk(control_clk));

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        term_at[offset] <= '0;
      end
    end else begin
      term_at[0] <= start_next;
      for (int offset = 1; offset < OFFSETS; offset++) begin
        term_at[offset] <= term_at[offset-1];
      end
    end
  end
"""
    decls = [""]
    decls.append(f"""  // Multipliers
  logic [UNITS_COUNT-1:0] unit_issue;
  logic [UNITS_COUNT-1:0] unit_finish;
  logic [15:0] unit_a [UNITS_COUNT];
  logic [15:0] unit_b [UNITS_COUNT];
  logic signed [EXPONENT_BITS-1:0] unit_exponent_a [UNITS_COUNT];
  logic signed [EXPONENT_BITS-1:0] unit_exponent_b [UNITS_COUNT];
  logic [UNITS_COUNT-1:0] unit_sign;
  unit_result_t unit_result [UNITS_COUNT];

  for (genvar unit = 0; unit < UNITS_COUNT; unit++) begin : g_unit
    bgu_fu_multiplier u_multiplier (
      .clk(clk),
      .scan_en(scan_en),
      .issue(run && unit_issue[unit]),
      .finish(run && unit_finish[unit]),
      .a(unit_a[unit]),
      .b(unit_b[unit]),
      .sign(unit_sign[unit]),
      .exponent_sum(unit_exponent_a[unit] + unit_exponent_b[unit]),
      .result(unit_result[unit])
    );
  end

  logic rsqrt_issue;
  logic rsqrt_finish;
  scalar_t rsqrt_value;
  scalar_t rsqrt_result;
  logic atan_issue;
  logic atan_finish;
  logic [15:0] atan_tangent;
  logic [18:0] atan_result;

  bgu_rsqrt u_rsqrt (
    .clk(clk), .scan_en(scan_en), .issue(run && rsqrt_issue), .finish(run && rsqrt_finish),
    .value(rsqrt_value), .result(rsqrt_result)
  );

  bgu_arctangent u_arctangent (
    .clk(clk), .scan_en(scan_en), .issue(run && atan_issue), .finish(run && atan_finish),
    .tangent(atan_tangent), .angle(atan_result)
  );

  // A unit finishes in the cycle after it issues
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      unit_finish <= '0;
      rsqrt_finish <= 1'b0;
      atan_finish <= 1'b0;
    end else begin
      unit_finish <= unit_issue;
      rsqrt_finish <= rsqrt_issue;
      atan_finish <= atan_issue;
    end
  end
""".replace("UNITS_COUNT", str(UNITS)))

    checks = ["  // Outputs, held from their offset for three cycles"]
    checks.append("  assign bond_coef = bond_coef_r;")
    checks.append("  assign bond_energy = bond_energy_r;")
    checks.append("  assign angle_coef = angle_coef_r;")
    checks.append("  assign angle_energy = angle_energy_r;")
    checks.append("  assign dihedral_coef = dihedral_coef_r;")
    checks.append("  assign dihedral_energy = dihedral_energy_r;")
    checks.append("")
    for t, parameter in COEF_OFFSETS.items():
        op = s.values[(t, "coef")]
        energy = s.values[(t, "energy")]
        checks.append(f"  if ({parameter} != {op['offset'] + 1} || {parameter} + 2 != {energy['offset'] + 1}) "
                      f"begin : g_{TYPES[t][1]}_offsets")
        checks.append(f"    $error(\"{parameter} does not match the schedule\");")
        checks.append("  end")
    checks.append("")

    text = [header] + decls + unit_text + special_text + step_text + copy_text + checks + ["endmodule", ""]
    return s.finish("\n".join(text))


def table(schedule):
    rows = {}
    for op in schedule.ops:
        unit = f"multiplier {op['unit']}" if op["kind"] == "mul" else {
            "rsq": "reciprocal square root", "atan": "arctangent", "step": "one-cycle step"}[op["kind"]]
        for t in op["types"]:
            rows.setdefault(op["offset"], []).append((t, op["name"], unit))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Offset\n     - Bond\n     - Angle\n     - Dihedral")
    for offset in sorted(rows):
        cells = {t: ", ".join(f"{name} ({unit})" for tt, name, unit in rows[offset] if tt == t) for t in "BAH"}
        print(f"   * - {offset}")
        for t in "BAH":
            print(f"     - {cells[t]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", action="store_true", help="print the schedule instead")
    args = parser.parse_args()
    schedule = Schedule(SCHEDULE)
    if args.table:
        table(schedule)
        return 0
    text = emit(schedule)
    with open(OUTPUT, "w") as handle:
        handle.write(text)
    print(f"gen_function_unit: wrote {os.path.relpath(OUTPUT, ROOT)}, {len(schedule.chains)} copy chains, "
          f"{sum(c['length'] for c in schedule.chains.values())} copy registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
