#!/usr/bin/env python3
"""Cases for the metal edge spacing deck (scripts/metal_spacing.drc).

write BAD GOOD   writes two small layouts: BAD breaks each of the kit's rules S.1 to S.6 once on M3,
                 S.1 on M1 and M2, and S.1 and S.2 on M4 and M5, with the pairs the flow's own deck leaves out (a wire beside a
                 wire that jogs, and a via's end 14 nm from a rail pad, as the top's routes once were);
                 GOOD holds the same shapes at exactly each rule's gap.
expect BAD GOOD  reads the two summaries of scripts/metal_spacing.py: BAD must fail on every one of
                 those rules, GOOD must pass on all. Exits 1 otherwise.
"""

import sys

NM = 4  # database units a nanometre at the kit's 0.25 nm grid


def write(bad_path, good_path):
    import klayout.db as db

    for path, bad in ((bad_path, True), (good_path, False)):
        layout = db.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell("metal_spacing_cases")
        layers = {name: layout.layer(number, 0)
                  for name, number in (("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50))}

        def box(layer, x1, y1, x2, y2):
            top.shapes(layers[layer]).insert(db.Box(x1 * NM, y1 * NM, x2 * NM, y2 * NM))

        def polygon(layer, points):
            top.shapes(layers[layer]).insert(db.Polygon([db.Point(x * NM, y * NM) for x, y in points]))

        def gap(limit):
            return limit - 2 if bad else limit

        # S.1 on M3: a long wire beside a wire that jogs, so the second has a short edge.
        box("M3", 0, 0, 18, 1000)
        g = gap(18)
        polygon("M3", [(18 + g, 0), (36 + g, 0), (36 + g, 500), (54 + g, 500), (54 + g, 1000), (18 + g, 1000)])
        # S.1 on M3: a via's 18 nm end above a 90 x 34 nm rail pad (14 nm in the bad case).
        box("M3", 1000, 0, 1090, 34)
        box("M3", 1000, 34 + (14 if bad else 25), 1018, 1000)
        # S.1 on M1 and M2: two long wires.
        for layer, x in (("M1", 2000), ("M2", 3000)):
            box(layer, x, 0, x + 18, 1000)
            box(layer, x + 18 + gap(18), 0, x + 36 + gap(18), 1000)
        # S.2: a wire's 18 nm end facing a long side.
        box("M3", 4000, 0, 4018, 1000)
        box("M3", 4018 + gap(25), 500, 4400, 518)
        # S.3: two 30 nm ends facing each other.
        box("M3", 5000, 0, 5300, 30)
        box("M3", 5300 + gap(27), 0, 5700, 30)
        # S.4: two 18 nm ends facing each other.
        box("M3", 6000, 0, 6300, 18)
        box("M3", 6300 + gap(31), 0, 6700, 18)
        # S.5: a 30 nm end facing an 18 nm end.
        box("M3", 7000, 0, 7300, 30)
        box("M3", 7300 + gap(31), 6, 7700, 24)
        # S.6: corner to corner, 14 nm each way (19.8 nm) in the bad case, 15 nm (21.2 nm) in the good.
        step = 14 if bad else 15
        box("M3", 8000, 0, 8100, 18)
        box("M3", 8100 + step, 18 + step, 8200, 36 + step)
        # M4 runs east to west: two wires side by side, and two ends on one track.
        box("M4", 9000, 0, 9400, 24)
        box("M4", 9000, 24 + gap(24), 9400, 48 + gap(24))
        box("M4", 9000, 200, 9200, 224)
        box("M4", 9200 + gap(40), 200, 9400, 224)
        # M5 runs north to south: the same, turned.
        box("M5", 10000, 0, 10024, 400)
        box("M5", 10024 + gap(24), 0, 10048 + gap(24), 400)
        box("M5", 10200, 0, 10224, 200)
        box("M5", 10200, 200 + gap(40), 10224, 400)
        layout.write(path)


def expect(bad_summary, good_summary):
    wanted = [f"M3.S.{n}" for n in range(1, 7)] + ["M1.S.1", "M2.S.1", "M4.S.1", "M4.S.2", "M5.S.1", "M5.S.2"]
    failures = []
    with open(bad_summary) as handle:
        bad = handle.read().splitlines()
    with open(good_summary) as handle:
        good = handle.read().splitlines()
    for rule in wanted:
        if not any(line.split()[:2] == [rule, "FAIL"] for line in bad):
            failures.append(f"the bad layout does not fail {rule}")
    if not bad or not bad[-1].startswith("FAIL"):
        failures.append("the bad layout's summary does not end in FAIL")
    if not good or not good[-1].startswith("PASS"):
        failures.append("the good layout's summary does not end in PASS")
    for line in failures:
        print("FAIL " + line)
    if not failures:
        print(f"PASS the deck fails the bad layout on {', '.join(wanted)} and passes the good one")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3])
        sys.exit(0)
    if len(sys.argv) == 4 and sys.argv[1] == "expect":
        sys.exit(expect(sys.argv[2], sys.argv[3]))
    print(__doc__)
    sys.exit(2)
