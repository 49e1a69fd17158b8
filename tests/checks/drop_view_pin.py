#!/usr/bin/env python3
"""Copies a hand-off view with one pin taken out: the PIN block of an
abstract, the pin group of a timing model or the pin label of a GDS"""

import re
import sys


def drop_lef_pin(text, pin):
    block = re.compile(r"^\s*PIN\s+" + re.escape(pin) + r"\s*\n.*?^\s*END\s+" + re.escape(pin) + r"\s*\n", re.S | re.M)
    text, count = block.subn("", text)
    return text, count


def drop_liberty_pin(text, pin):
    found = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text, re.M)
    if not found:
        return text, 0
    depth, position = 0, found.end() - 1
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
        position += 1
    return text[:found.start()] + text[position + 1:], 1


def drop_gds_label(source, target, pin):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    count = 0
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        for text in list(shapes.each(db.Shapes.STexts)):
            if text.text_string == pin:
                shapes.erase(text)
                count += 1
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    return count


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("lef", "liberty", "gds"):
        sys.exit("usage: drop_view_pin.py lef|liberty|gds PIN SOURCE TARGET")
    view, pin, source, target = sys.argv[1:]
    if view == "gds":
        count = drop_gds_label(source, target, pin)
    else:
        text = open(source).read()
        text, count = (drop_lef_pin if view == "lef" else drop_liberty_pin)(text, pin)
        with open(target, "w") as stream:
            stream.write(text)
    if count == 0:
        sys.exit(f"drop_view_pin: no {view} pin {pin} in {source}")
    print(f"drop_view_pin: {count} {view} shape or group of {pin} taken out of {target}")


if __name__ == "__main__":
    main()
