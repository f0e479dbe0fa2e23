# ==============================================================================
# sram_route_view.py
# SRAM twin for global routing, without Metal4 obstructions
# ==============================================================================

import re
import sys

MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
TWIN  = MACRO + "_grt"


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # With the kit's Metal4 obstructions the global router gives Metal5 no
    # capacity over the SRAM (run r09), and Metal5 is the only layer that
    # crosses an upright strip. The twin keeps the pins and the other layers'
    # obstructions, so that Metal4 stays blocked through the Metal3 ones.
    obs_start = text.find("\n  OBS")
    obs_end = text.find("\n  END", obs_start + 1)
    if obs_start < 0 or obs_end < 0:
        sys.exit(f"sram_route_view: no OBS section in {source}")
    obs = text[obs_start:obs_end]
    layers = re.split(r"(?=\n    LAYER )", obs)
    kept = [part for part in layers if not part.startswith("\n    LAYER Metal4")]
    if len(kept) == len(layers):
        sys.exit(f"sram_route_view: no Metal4 obstruction in {source}")
    text = text[:obs_start] + "".join(kept) + text[obs_end:]

    count = len(re.findall(rf"\b{MACRO}\b", text))
    if count != 3:
        sys.exit(f"sram_route_view: {MACRO} named {count} times in {source}, expected 3")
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
