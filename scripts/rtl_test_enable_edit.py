#!/usr/bin/env python3
# ==========================================================================
# rtl_test_enable_edit.py : register gates on test_mode in an RTL copy
# ==========================================================================

import argparse
import os
import re
import sys

GATE = "cgra_clock_gate"
SCAN_ENABLE = re.compile(r"(\.test_enable\s*\(\s*)scan_en(\s*\))")
ANY_ENABLE = re.compile(r"\.test_enable\s*\(\s*([^)]*?)\s*\)")
DECLARES_TEST_MODE = re.compile(r"\b(input|output|inout|wire|reg|logic)\b[^;]*?\btest_mode\b")
SCAN_PORT = re.compile(r"^[ \t]*input\b[^\n;]*?\bscan_en\b[^\n]*$", re.M)
SCAN_CONNECTION = re.compile(r"^[ \t]*\.scan_en\b[^\n]*$", re.M)


class EditError(Exception):
    pass


def blank_comments(text):
    """The text with every comment turned to spaces, so that positions hold."""
    def spaces(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", spaces, text, flags=re.S)


def closing(code, opening):
    """Position of the parenthesis that closes the one at opening."""
    depth = 0
    for position in range(opening, len(code)):
        if code[position] == "(":
            depth += 1
        elif code[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise EditError("unbalanced parentheses")


def instances(code, module):
    """(start, end) of the port list of every instance of module."""
    found = []
    pattern = re.compile(r"\b%s\b\s*(#\s*\()?" % re.escape(module))
    for match in pattern.finditer(code):
        position = match.end()
        if match.group(1):
            position = closing(code, match.end() - 1) + 1
        named = re.compile(r"\s*[A-Za-z_]\w*\s*(\[[^\]]*\]\s*)?\(").match(code, position)
        if not named:
            continue
        opening = named.end() - 1
        found.append((opening, closing(code, opening)))
    return found


def module_name(code):
    match = re.search(r"\bmodule\s+(\w+)", code)
    return match.group(1) if match else None


def copy_line(line, old, new):
    """The line for a new port or connection, with the comma that a line above another needs."""
    line = re.sub(old, new, line).rstrip()
    return line if line.endswith(",") else line + ","


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    texts = {name: open(os.path.join(arguments.source, name)).read() for name in arguments.files}

    # Gates whose test enable is scan_en
    rewritten = {}
    others = set()
    for name, text in texts.items():
        code = blank_comments(text)
        pieces = []
        position = 0
        count = 0
        for opening, end in instances(code, GATE):
            ports = text[opening:end]
            new, found = SCAN_ENABLE.subn(r"\1test_mode\2", ports)
            if not found:
                others.update(f"{name}: {value}" for value in ANY_ENABLE.findall(blank_comments(ports)))
            count += found
            pieces += [text[position:opening], new]
            position = end
        pieces.append(text[position:])
        texts[name] = "".join(pieces)
        if count:
            rewritten[name] = count
            print(f"{name}: {count} gates from scan_en to test_mode")

    if not rewritten:
        print("no cgra_clock_gate instance takes scan_en as its test enable, so there is no gate to rewrite")
        print("test enables found: " + (", ".join(sorted(others)) or "none"))
        return 1

    # test_mode carried down to every module of such a gate that lacks it,
    # beside each scan_en port and connection on the way
    waiting = [name for name in rewritten if not DECLARES_TEST_MODE.search(blank_comments(texts[name]))]
    carried = []
    try:
        while waiting:
            name = waiting.pop(0)
            if name in carried:
                continue
            carried.append(name)
            code = blank_comments(texts[name])
            port = SCAN_PORT.search(code)
            if not port:
                raise EditError(f"{name} has no scan_en port beside which test_mode could enter")
            line = texts[name][port.start():port.end()]
            texts[name] = (texts[name][:port.start()] + copy_line(line, r"\bscan_en\b", "test_mode")
                           + "\n" + texts[name][port.start():])

            module = module_name(code)
            parents = 0
            for parent, text in texts.items():
                if parent == name:
                    continue
                found = instances(blank_comments(text), module)
                for opening, end in reversed(found):
                    connection = SCAN_CONNECTION.search(blank_comments(text), opening, end)
                    if not connection:
                        raise EditError(f"an instance of {module} in {parent} has no .scan_en connection")
                    line = text[connection.start():connection.end()]
                    new = copy_line(line, r"\.scan_en(\s*)\([^)]*\)", r".test_mode\1(test_mode)")
                    text = text[:connection.start()] + new + "\n" + text[connection.start():]
                texts[parent] = text
                parents += len(found)
                if found and not DECLARES_TEST_MODE.search(blank_comments(text)) and parent not in carried:
                    waiting.append(parent)
            if parents == 0:
                raise EditError(f"no instance of {module} to carry test_mode into")
            print(f"{name}: test_mode carried in beside scan_en")
    except EditError as error:
        print(f"cannot rewrite: {error}")
        return 1

    for name, text in texts.items():
        path = os.path.join(arguments.target, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    print(f"{sum(rewritten.values())} gates rewritten in {len(rewritten)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
