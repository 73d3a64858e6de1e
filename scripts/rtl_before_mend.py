#!/usr/bin/env python3
# ==========================================================================
# rtl_before_mend.py : an RTL copy with a mended fault put back
# ==========================================================================

import argparse
import os
import re
import shutil
import sys


class EditError(Exception):
    pass


def replace_once(text, pattern, replacement, what):
    """Text with the one match of pattern replaced; any other count fails."""
    found = len(re.findall(pattern, text, flags=re.S | re.M))
    if found != 1:
        raise EditError(f"{what}: {found} matches where one was expected")
    return re.sub(pattern, replacement, text, flags=re.S | re.M)


# ==========================================================================
# Edits
# ==========================================================================

# Own-register values waited for a release whenever values were pending,
# even with no loaded slot that a release could come from.
def manager_room(text):
    return replace_once(
        text,
        r"(assign\s+room\s*=\s*settings_kind\s*\?\s*)\(\s*~own_pending\s*\|\s*\(\s*loaded_count\s*==\s*3'd0\s*\)\s*\)",
        r"\1~own_pending",
        "room rule with its escape for no loaded slot")


# Each copy leaves its cleared synchronizer straight for the bypass mux,
# so it changes at an edge of the other clock.
def reset_copies(text):
    text = replace_once(text, r"^[ \t]*wire\s+core_seen_ring;\n", "", "core_seen_ring wire")
    text = replace_once(text, r"^[ \t]*wire\s+ring_seen_core;\n", "", "ring_seen_core wire")
    text = replace_once(text, r"\n\n(?:[ \t]*//[^\n]*\n)*[ \t]*cgra_sync\s+u_core_to_ring_sample\s*\(.*?\);\n",
                        "\n", "u_core_to_ring_sample stages")
    text = replace_once(text, r"\n\n[ \t]*cgra_sync\s+u_ring_to_core_sample\s*\(.*?\);\n", "\n",
                        "u_ring_to_core_sample stages")
    text = replace_once(text, r"(\.functional\s*\(\s*)core_seen_ring(\s*\))", r"\1core_in_ring\2",
                        "ring nodes' copy at the bypass mux")
    text = replace_once(text, r"(\.functional\s*\(\s*)ring_seen_core(\s*\))", r"\1ring_in_core\2",
                        "handshakes' copy at the bypass mux")
    return text


EDITS = {
    "manager": ("rtl/cgra_config_manager.v", manager_room),
    "reset": ("rtl/cgra_reset_control.v", reset_copies),
}


def main():
    parser = argparse.ArgumentParser(description="copy the RTL files with one mended fault put back")
    parser.add_argument("fault", choices=sorted(EDITS))
    parser.add_argument("target", help="folder of the copy")
    parser.add_argument("files", nargs="+", help="RTL files, relative to the work tree")
    arguments = parser.parse_args()

    name, edit = EDITS[arguments.fault]
    if name not in arguments.files:
        sys.exit(f"rtl_before_mend: {name} is not among the RTL files")
    for path in arguments.files:
        copy = os.path.join(arguments.target, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)

    text = open(name).read()
    try:
        edited = edit(text)
    except EditError as error:
        sys.exit(f"rtl_before_mend: {name}: {error}")
    with open(os.path.join(arguments.target, name), "w") as handle:
        handle.write(edited)
    print(f"{name}: {arguments.fault} fault put back in {arguments.target}")


if __name__ == "__main__":
    main()
