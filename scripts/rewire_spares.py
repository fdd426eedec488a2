#!/usr/bin/env python3
import argparse
import re
import sys

from check_spares import SPARE, ParseError, lef_macros, read, read_used


def fail(reason):
    print(f"FAIL rewire spares: {reason}")
    sys.exit(1)


# The NETS section of a DEF, edited pin by pin with the rest of the text kept as it is
class Nets:

    def __init__(self, text):
        match = re.search(r"^(\s*NETS\s+)(\d+)(\s*;)(.*?)(^\s*END\s+NETS\b)", text, re.S | re.M)
        if not match:
            raise ParseError("no NETS section")
        self.text = text
        self.match = match
        self.pieces = match.group(4).split(";")
        self.tail = self.pieces.pop()
        if len(self.pieces) != int(match.group(2)):
            raise ParseError(f"NETS says {match.group(2)}, {len(self.pieces)} read")
        self.index = {}
        self.pins = {}
        for number, piece in enumerate(self.pieces):
            name = re.match(r"\s*-\s+(\S+)", piece)
            if not name:
                raise ParseError(f"cannot read net '{piece.strip()[:60]}'")
            self.index[name.group(1)] = number
            if "spare_" not in piece:
                continue
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", self.connections(number)[1]):
                if component.startswith("spare_"):
                    self.pins[(component, pin)] = name.group(1)

    # The connections run from the net name to the first property.
    def connections(self, number):
        piece = self.pieces[number]
        start = re.match(r"\s*-\s+\S+", piece).end()
        end = re.compile(r"\s\+\s").search(piece, start)
        end = end.start() if end else len(piece.rstrip())
        return start, piece[start:end], end

    def disconnect(self, cell, pin):
        net = self.pins.pop((cell, pin))
        number = self.index[net]
        start, connections, end = self.connections(number)
        pattern = rf"\s*\(\s*{re.escape(cell)}\s+{re.escape(pin)}\s*\)"
        connections, count = re.subn(pattern, "", connections)
        if count != 1:
            raise ParseError(f"{cell} {pin} found {count} times on {net}")
        self.pieces[number] = self.pieces[number][:start] + connections + self.pieces[number][end:]
        return net

    def connect(self, cell, pin, net):
        if net not in self.index:
            self.index[net] = len(self.pieces)
            self.pieces.append(f"\n    - {net} + USE SIGNAL ")
        number = self.index[net]
        start, connections, end = self.connections(number)
        self.pieces[number] = self.pieces[number][:end] + f" ( {cell} {pin} )" + self.pieces[number][end:]
        self.pins[(cell, pin)] = net

    def move(self, cell, pin, net):
        before = self.disconnect(cell, pin) if (cell, pin) in self.pins else None
        if net is not None:
            self.connect(cell, pin, net)
        return before

    def write(self, path):
        match = self.match
        body = ";".join(self.pieces + [self.tail])
        with open(path, "w") as stream:
            stream.write(self.text[:match.start(2)] + str(len(self.pieces)) + match.group(3) + body +
                         self.text[match.start(5):])


def components(text):
    match = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not match:
        raise ParseError("no COMPONENTS section")
    return dict(re.findall(r"^\s*-\s+(spare_\S+)\s+(\S+)", match.group(1), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--used", required=True, metavar="FILE", help="spares in use (JSON)")
    parser.add_argument("--out", required=True, metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the spare cells; repeatable")
    parser.add_argument("--cut", action="store_true",
                        help="put one listed input back on its tie net and untie one free input instead")
    arguments = parser.parse_args()

    try:
        level, used = read_used(arguments.used)
        text = read(arguments.def_file)
        nets = Nets(text)
        masters = components(text)
        for name, entry in used.items():
            if masters.get(name) != entry["master"]:
                raise ParseError(f"{name} is {masters.get(name, 'not a spare cell')}, listed {entry['master']}")

        # LISTED CONNECTIONS
        # Every listed pin goes onto its net, and every other pin of a listed cell is left open.
        if not arguments.cut:
            moves = 0
            for name, entry in used.items():
                for pin in sorted(pin for cell, pin in nets.pins if cell == name and pin not in entry["pins"]):
                    print(f"{name} {pin} taken off {nets.move(name, pin, None)}")
                    moves += 1
                for pin, net in entry["pins"].items():
                    if nets.pins.get((name, pin)) != net:
                        print(f"{name} {pin} moved from {nets.move(name, pin, net) or 'no net'} to {net}")
                        moves += 1
            nets.write(arguments.out)
            print(f"rewire spares: {moves} pins of {len(used)} cells of {level} moved, written to {arguments.out}")
            return

        # CUT
        # The first listed input that is off its tie net goes back on it, and the first free gate
        # input of the same cluster, or else of any cluster, leaves the tie net.
        if not arguments.lef:
            raise ParseError("the cut needs the cell LEF (--lef)")
        macros = lef_macros(arguments.lef)
        clusters = {cell: SPARE.match(cell).group(1) for cell, pin in nets.pins if SPARE.match(cell)}
        ties = {clusters[cell]: net for (cell, pin), net in nets.pins.items()
                if cell in clusters and cell.endswith("_tie")}
        choice = None
        for name, entry in used.items():
            if entry["master"] not in macros:
                raise ParseError(f"no LEF gives the pins of {entry['master']} ({name})")
            tie_net = ties.get(entry["cluster"])
            inputs = [pin for pin, net in entry["pins"].items()
                      if net != tie_net and macros[entry["master"]][2].get(pin) == "INPUT"]
            if tie_net and inputs:
                choice = (name, inputs[0], tie_net, entry["cluster"])
                break
        if not choice:
            raise ParseError("no listed input off its tie net to put back")
        name, pin, tie_net, cluster = choice
        if nets.pins.get((name, pin)) != used[name]["pins"][pin]:
            raise ParseError(f"{name} {pin} is on {nets.pins.get((name, pin), 'no net')}, listed "
                             f"{used[name]['pins'][pin]}, so the layout is not the one listed")
        print(f"cut: {name} {pin} moved from {nets.move(name, pin, tie_net)} to {tie_net}")

        free = sorted((cell, pin) for (cell, pin), net in nets.pins.items()
                      if cell in clusters and cell not in used and net == ties.get(clusters[cell])
                      and not re.search(r"_(tie|flop_\d+)$", cell))
        free = [item for item in free if clusters[item[0]] == cluster] or free
        if not free:
            raise ParseError("no free gate input on a tie net to untie")
        cell, pin = free[0]
        print(f"cut: {cell} {pin} taken off {nets.move(cell, pin, None)}")
        nets.write(arguments.out)
    except ParseError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
