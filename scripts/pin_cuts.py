#!/usr/bin/env python3
"""Writes a run-time copy of a cell LEF in which a signal pin keeps only
its met1 ports where it has one, and otherwise loses a port that holds a
contact cut (mcon) where it has others. The ports taken out become
obstructions.

The router takes such a cut as part of the pin and may drop its own contact
0.13 um beside it on the same li1 shape. The two cuts then merge into one
0.30 um long, which breaks the kit's ct.1_b rule (a contact is 0.17 um
square), and the router's own check does not see it. Moving the cut alone
to the obstructions did not keep the router's contacts away, and some cells
join an li1 port to their met1 port with a cut that the LEF does not give,
so those ports go to the obstructions whole.

usage: pin_cuts.py INPUT.lef OUTPUT.lef
"""
import re
import sys

SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "KAPWR", "VPWRIN", "LOWLVPWR"}


def move_cuts(macro):
    """Returns the macro's text with the mcon ports of signal pins moved to
    OBS, and the number of ports moved."""
    moved = []

    def strip_pin(match):
        name, body = match.group(1), match.group(2)
        if name in SUPPLY_PINS:
            return match.group(0)
        ports = re.findall(r"\n    PORT\n(.*?)\n    END", body, flags=re.S)
        on_met1 = [port for port in ports if re.search(r"LAYER met1 ;", port)]
        if on_met1:
            # The cell joins its li1 shapes to the met1 port with cuts of its
            # own, not all of which the LEF gives, so the pin is reached on
            # met1 alone.
            away = [port for port in ports if port not in on_met1]
        else:
            away = [port for port in ports if re.search(r"LAYER mcon ;", port)]
            if len(away) == len(ports):
                away = []
        if not away:
            return match.group(0)
        for port in away:
            moved.append(port)
            body = body.replace("\n    PORT\n%s\n    END" % port, "", 1)
        return "  PIN %s%s  END %s" % (name, body, name)

    text = re.sub(r"  PIN (\S+)(.*?)  END \1", strip_pin, macro, flags=re.S)
    if not moved:
        return text, 0
    shapes = "".join(re.sub(r"^      ", "    ", port, flags=re.M).replace("\n        ", "\n      ") + "\n"
                     for port in moved)
    if "\n  OBS\n" in text:
        text = text.replace("\n  OBS\n", "\n  OBS\n" + shapes, 1)
    else:
        end = text.rindex("\nEND ")
        text = text[:end] + "\n  OBS\n" + shapes.rstrip("\n") + "\n  END" + text[end:]
    return text, len(moved)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source = open(sys.argv[1]).read()
    total = 0
    cells = 0

    def fix(match):
        nonlocal total, cells
        text, count = move_cuts(match.group(0))
        total += count
        cells += count > 0
        return text

    result = re.sub(r"MACRO (\S+)\n.*?\nEND \1\n", fix, source, flags=re.S)
    if total == 0:
        sys.exit("pin_cuts.py: no signal pin of %s has an mcon port beside others" % sys.argv[1])
    if result.count("MACRO ") != source.count("MACRO "):
        sys.exit("pin_cuts.py: the number of macros changed")
    with open(sys.argv[2], "w") as out:
        out.write(result)
    print("pin_cuts.py: %d ports of %d cells moved to OBS" % (total, cells))


if __name__ == "__main__":
    main()
