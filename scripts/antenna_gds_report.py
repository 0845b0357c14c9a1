#!/usr/bin/env python3
"""Read the marker database of the strict antenna deck and judge it.

Every rule of the deck must have written its category: the gate-poly and
contact rules (Ant.a, Ant.c), the cumulative metal rules on each metal
layer (Ant.b and Ant.e, Metal1 to TopMetal2) and the cumulative via rules
on each via layer (Ant.d and Ant.f, Via1 to TopVia2). A missing category,
an unreadable file or any marker fails. The report lists the markers of
each category with the centre of each marker's gate in um and the ratio
that the rule judged.

With --stand RATIO, a marker of a cumulative metal rule without a diode
(Ant.b, limit 200) whose judged ratio is at most RATIO stands: it is listed
in the report and on the output as over the limit and standing, and does
not fail the check. Any other marker fails, and so does a marker whose ratio
cannot be read.
"""
import argparse
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = (["Ant.a", "Ant.c"] + [f"Ant.{r}_{m}" for r in "be" for m in METALS]
            + [f"Ant.{r}_{v}" for r in "df" for v in VIAS])
# The deck's name for the cumulative ratio that each metal and via rule judges
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {f"Ant.{r}_{m}": name for r in "be" for m, name in zip(METALS, METAL_SUMS)}
RATIO_OF.update({f"Ant.{r}_{v}": name for r in "df" for v, name in zip(VIAS, VIA_SUMS)})


def ratio(item, category):
    """The judged ratio that a marker carries, or None."""
    wanted = RATIO_OF.get(category)
    for value in item.findall("values/value"):
        text = value.text or ""
        if wanted and text.startswith(f"[#{wanted}] float:"):
            try:
                return float(text.split(":", 1)[1])
            except ValueError:
                return None
    return None


def where(place, value):
    """A marker's centre and ratio as text."""
    text = "unknown" if place is None else f"({place[0]:.2f}, {place[1]:.2f})"
    return text if value is None else f"{text} ratio {value:.1f}"


def centre(value):
    """Centre of a marker's polygon or box text, or None."""
    text = value.split(":", 1)[-1].strip().strip("()")
    numbers = []
    for pair in text.replace(";", " ").split():
        for part in pair.split(","):
            try:
                numbers.append(float(part.strip("()")))
            except ValueError:
                pass
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lyrdb")
    parser.add_argument("--report", required=True)
    parser.add_argument("--stand", type=float, default=None,
                        help="highest Ant.b ratio that stands (none by default)")
    args = parser.parse_args()
    try:
        root = ET.parse(args.lyrdb).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"check_antenna_gds: FAIL cannot read {args.lyrdb}: {error}")
        return 1
    categories = [c.findtext("name", "").strip("'") for c in root.iter("category")]
    missing = [name for name in EXPECTED if name not in categories]
    counts = {name: 0 for name in categories}
    places = {name: [] for name in categories}
    standing = []
    for item in root.iter("item"):
        name = item.findtext("category", "").strip("'")
        if name not in counts:
            print(f"check_antenna_gds: FAIL marker in unknown category {name!r}")
            return 1
        counts[name] += 1
        value = item.find("values/value")
        place = centre(value.text) if value is not None and value.text else None
        judged = ratio(item, name)
        text = where(place, judged)
        if (args.stand is not None and name.startswith("Ant.b_") and judged is not None
                and judged <= args.stand):
            text += " (stands)"
            standing.append(f"{name} at {text}")
        places[name].append(text)
    total = sum(counts.values())
    failing = total - len(standing)
    with open(args.report, "w") as report:
        report.write(f"# strict antenna deck on the GDS: {total} markers in {len(categories)} categories, "
                     f"{len(standing)} of them standing at a ratio of at most {args.stand}\n")
        for name in categories:
            report.write(f"{name} {counts[name]}\n")
            for place in places[name]:
                report.write(f"  at {place}\n")
    for name in categories:
        if counts[name]:
            shown = ", ".join(places[name][:10])
            print(f"check_antenna_gds: {name}: {counts[name]} markers at {shown}")
    if missing:
        print(f"check_antenna_gds: FAIL the deck wrote no category for {', '.join(missing)}")
        return 1
    for text in standing:
        print(f"check_antenna_gds: over the limit, stands: {text}")
    if failing:
        print(f"check_antenna_gds: FAIL {failing} antenna markers, see {args.report}")
        return 1
    if standing:
        print(f"check_antenna_gds: passed, {len(standing)} markers over the limit stand at a ratio of "
              f"at most {args.stand:g}, none other in {len(categories)} categories")
        return 0
    print(f"check_antenna_gds: passed, no marker in {len(categories)} categories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
