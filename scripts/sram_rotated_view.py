# ==============================================================================
# sram_rotated_view.py
# SRAM twin drawn upright, for placement
# ==============================================================================

import re
import sys

MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
TWIN  = MACRO + "_r90"


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    size = re.search(r"\n  SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    if not size:
        sys.exit(f"sram_rotated_view: no SIZE in {source}")
    width, height = float(size.group(1)), float(size.group(2))
    text = text.replace(size.group(0), f"\n  SIZE {size.group(2)} BY {size.group(1)} ;")

    # Every shape turned a quarter counterclockwise about the origin and moved
    # back into the first quadrant: (x, y) becomes (height - y, x).
    def turn(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return "RECT " + " ".join(number(value) for value in (height - y2, x1, height - y1, x2)) + " ;"

    text, rects = re.subn(r"RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", turn, text)
    if rects == 0 or "POLYGON" in text or re.search(r"RECT MASK|RECT ITERATE", text):
        sys.exit(f"sram_rotated_view: shapes of {source} are not plain rectangles")

    count = len(re.findall(rf"\b{MACRO}\b", text))
    if count != 3:
        sys.exit(f"sram_rotated_view: {MACRO} named {count} times in {source}, expected 3")
    text = re.sub(rf"\b{MACRO}\b", TWIN, text)

    try:
        with open(target) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
