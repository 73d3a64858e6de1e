#!/usr/bin/env python3
# ==========================================================================
# equiv_netlist.py : port and pin edits for equivalence inputs
# ==========================================================================

import argparse
import re
import sys


def skip_identifier(text, index):
    """Index just past an escaped identifier that starts at index"""
    while index < len(text) and not text[index].isspace():
        index += 1
    return index


def closing_paren(text, index):
    """Index of the parenthesis that closes the one at index"""
    depth = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index = skip_identifier(text, index)
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    sys.exit("unbalanced parentheses")


# Output ports
# The port leaves the module header and its declaration becomes a wire, so
# its drivers stay in place and drive nothing outside.
def remove_output(text, port):
    header_start = text.index("module ")
    header_open = text.index("(", header_start)
    header_end = closing_paren(text, header_open)
    header = text[header_open:header_end + 1]
    items = header[1:-1].split(",")
    kept = [item for item in items if item.strip() != port]
    if len(kept) != len(items) - 1:
        sys.exit("port %s is not in the module header" % port)
    new_header = "(" + ",".join(kept).rstrip() + ")"
    body = text[header_end + 1:]
    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
    body, count = declaration.subn(r"\1wire\2", body, count=1)
    if count != 1:
        sys.exit("port %s has no output declaration" % port)
    return text[:header_open] + new_header + body


# Pins of instances
# Every instance of the module gets the named pins left open.
def open_pins(text, module, pins):
    instance = re.compile(r"^\s*%s\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?=\()" % re.escape(module), re.M)
    pin_pattern = re.compile(r"\.(%s)\s*\(" % "|".join(re.escape(pin) for pin in pins))
    pieces = []
    done = 0
    instances = 0
    opened = 0
    for found in instance.finditer(text):
        start = found.end()
        end = closing_paren(text, start)
        pieces.append(text[done:start])
        connections = text[start:end + 1]
        edited = []
        position = 0
        for pin in pin_pattern.finditer(connections):
            if pin.start() < position:
                continue
            pin_open = pin.end() - 1
            pin_close = closing_paren(connections, pin_open)
            edited.append(connections[position:pin_open + 1])
            position = pin_close
            opened += 1
        edited.append(connections[position:])
        pieces.append("".join(edited))
        done = end + 1
        instances += 1
    pieces.append(text[done:])
    return "".join(pieces), instances, opened


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--open-pins", metavar="MODULE:PIN,PIN")
    parser.add_argument("--instances", type=int, metavar="COUNT",
                        help="instances of the module that must be found")
    options = parser.parse_args()

    text = open(options.source).read()
    for port in options.remove_output:
        text = remove_output(text, port)
        print("output %s removed" % port)

    if options.open_pins:
        module, _, pin_list = options.open_pins.partition(":")
        pins = [pin for pin in pin_list.split(",") if pin]
        text, instances, opened = open_pins(text, module, pins)
        print("%d instances of %s, %d pins left open" % (instances, module, opened))
        if options.instances is not None and instances != options.instances:
            sys.exit("found %d instances of %s, expected %d" % (instances, module, options.instances))
        if opened == 0:
            sys.exit("no pin of %s found on %s" % (" ".join(pins), module))

    with open(options.target, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
