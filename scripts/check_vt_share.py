#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
            "localparam", "defparam", "endmodule", "genvar"}


class ParseError(Exception):
    pass


def fail(reason):
    print(f"FAIL vt_share: {reason}")
    sys.exit(1)


def skip_space(text, start):
    return len(text) - len(text[start:].lstrip())


# A port list or parameter list in parentheses; returns the index just after it.
def skip_group(text, start):
    if start >= len(text) or text[start] != "(":
        raise ParseError("expected '('")
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ParseError("unbalanced parentheses")


# Masters used by each module, from a structural netlist.
def verilog_masters(text):
    # Escaped names may hold any character but white space, so they are set aside first.
    escaped = []

    def hide(match):
        escaped.append(match.group(0))
        return f"ESCAPED{len(escaped) - 1}_"

    text = re.sub(r"\\\S+", hide, text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)

    modules = {}
    spares = collections.Counter()
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "module":
            match = re.match(r"module\s+(\w+)", statement)
            if not match or current is not None:
                raise ParseError(f"bad module header near '{statement[:60]}'")
            current = match.group(1)
            modules[current] = collections.Counter()
            continue
        if current is None:
            raise ParseError(f"statement outside a module: '{statement[:60]}'")
        if first == "endmodule":
            current = None
            continue
        if first in KEYWORDS:
            continue
        match = re.match(rf"({IDENTIFIER})\s*", statement)
        if not match:
            raise ParseError(f"cannot read '{statement[:60]}'")
        master = match.group(1)
        try:
            position = match.end()
            if statement.startswith("#", position):
                position = skip_space(statement, skip_group(statement, skip_space(statement, position + 1)))
            name = re.match(rf"({IDENTIFIER})\s*", statement[position:])
            if not name:
                raise ParseError("no instance name")
            end = skip_group(statement, position + name.end())
            if statement[end:].strip():
                raise ParseError("more than one instance")
        except ParseError as error:
            raise ParseError(f"cannot read instance of {master} ({error}): '{statement[:60]}'")
        modules[current][master] += 1
        if name.group(1).startswith("spare_"):
            spares[current] += 1
    if current is not None:
        raise ParseError(f"module {current} has no endmodule")

    def restore(name):
        found = re.fullmatch(r"ESCAPED(\d+)_", name)
        return escaped[int(found.group(1))].lstrip("\\") if found else name

    cells = {restore(module): collections.Counter({restore(master): count for master, count in masters.items()})
             for module, masters in modules.items()}
    return cells, {restore(module): count for module, count in spares.items()}


def verilog_cells(text, top):
    modules, spares = verilog_masters(text)
    if not modules:
        raise ParseError("no module")
    used = {master for masters in modules.values() for master in masters if master in modules}
    if top is None:
        tops = sorted(set(modules) - used)
        if len(tops) != 1:
            raise ParseError(f"top module unclear ({', '.join(tops) or 'none'}); give --top")
        top = tops[0]
    elif top not in modules:
        raise ParseError(f"no module {top}")

    flat = {}

    def expand(module, trail):
        if module in trail:
            raise ParseError(f"module {module} instantiates itself")
        if module not in flat:
            total = collections.Counter()
            for master, count in modules[module].items():
                if master in modules:
                    for leaf, leaves in expand(master, trail | {module}).items():
                        total[leaf] += leaves * count
                else:
                    total[master] += count
            flat[module] = total
        return flat[module]

    return top, expand(top, frozenset()), spares.get(top, 0)


def def_cells(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ParseError("no COMPONENTS section")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    masters = collections.Counter()
    spares = 0
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise ParseError(f"cannot read component '{statement[:60]}'")
        masters[match.group(2)] += 1
        spares += match.group(1).startswith("spare_")
    if len(statements) != int(section.group(1)):
        raise ParseError(f"COMPONENTS says {section.group(1)}, {len(statements)} read")
    return design.group(1) if design else "?", masters, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (Verilog) or DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    arguments = parser.parse_args()

    try:
        with open(arguments.design, errors="replace") as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {arguments.design}: {error.strerror}")
    try:
        if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
            design, masters, spares = def_cells(text)
        elif re.search(r"^\s*module\b", text, re.M):
            design, masters, spares = verilog_cells(text, arguments.top)
        else:
            raise ParseError("neither a DEF nor a Verilog netlist")
    except ParseError as error:
        fail(f"{arguments.design}: {error}")

    # COUNT BY VT
    counts = collections.Counter()
    physical = 0
    macros = collections.Counter()
    for master, count in masters.items():
        cell = CELL.match(master)
        if cell and PHYSICAL.match(cell.group("base")):
            physical += count
        elif cell:
            counts[cell.group("vt")] += count
        elif "ASAP7" in master.upper():
            fail(f"{arguments.design}: master {master} has no Vt suffix that is known")
        else:
            macros[master] += count

    cells = sum(counts.values())
    if not cells:
        fail(f"{arguments.design}: no standard cells")
    share = 100.0 * counts["SL"] / cells
    figures = (f"SLVT {share:.1f}% of {cells} cells in {design} (limit {arguments.limit:g}%); "
               f"LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}; "
               f"{spares} spare cells (spare_*) counted with the rest; "
               f"left out {physical} fill, tap and decap")
    if macros:
        figures += ", " + ", ".join(f"{count} {master}" for master, count in sorted(macros.items()))
    if share > arguments.limit:
        fail(figures)
    print(f"PASS vt_share: {figures}")


if __name__ == "__main__":
    main()
