import argparse
import os
import sys
import traceback

try:
    import klayout.db as db
except ImportError:
    print("FAIL the klayout Python module is missing: run with $PYTHON_EXE")
    sys.exit(1)

TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)

# TM2.bR, the kit's recommended rule: lines wider than 5 um keep 5 um from their neighbours
# wherever the two run side by side for more than 50 um.
SPACE = 5.0
WIDE = 5.0
PARALLEL_RUN = 50.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file has several")
    options = parser.parse_args()
    if not os.path.exists(options.gds):
        fail(f"{options.gds} does not exist")

    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        fail(f"{options.gds} cannot be read: {error}")
    if options.top:
        top = layout.cell(options.top)
        if top is None:
            fail(f"{options.gds} has no cell {options.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{options.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]

    # SHAPES
    # The same derivation as the kit's deck: inductors are left out, and the wide parts are what
    # survives shrinking by half the width limit and growing back.
    def region(layer):
        index = layout.find_layer(*layer)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    def to_dbu(microns):
        return int(round(microns / layout.dbu))

    metal = region(TOP_METAL2)
    shapes = metal.count()
    lines = metal - region(INDUCTOR)
    wide = lines.sized(-to_dbu(WIDE / 2)).sized(to_dbu(WIDE / 2))

    # SPACING
    # Shielding is off because a line's own wide part would shield it. Nothing can stand between two
    # edges that are under 5 um apart, since TopMetal2 needs 2 um of width and 2 um of space either side.
    pairs = metal.merged().separation_check(
        wide, to_dbu(SPACE), shielded=False, min_projection=to_dbu(PARALLEL_RUN) + 1)
    places = pairs.polygons(1).merged()
    for place in list(places.each())[:10]:
        box = place.bbox().enlarged(-1, -1)
        print(f"  under {SPACE} um at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) "
              f"to ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
    result = "PASS" if places.count() == 0 else "FAIL"
    print(f"{result} TM2.bR in {top.name}: {places.count()} places under {SPACE} um "
          f"({shapes} TopMetal2 shapes, {wide.count()} wider than {WIDE} um)")
    if places.count():
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        fail(f"{os.path.basename(__file__)} stopped: {type(error).__name__}: {error}")
