"""Endpoint slack and clock arrival of one timing (scripts/rc_timing.tcl) set against another's."""

import argparse

import numpy


def read_ends(path, corner, role):
    slacks = {}
    with open(path) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if words[0] == corner and words[2] == role:
                slacks[words[4]] = float(words[3])
    return slacks


def read_clocks(path):
    with open(path) as table:
        return {words[0]: float(words[1]) for words in (line.split("\t") for line in table)}


def spread(values):
    points = numpy.percentile(values, [1, 5, 50, 95, 99])
    return "median {:+.3f}  p5 {:+.3f}  p95 {:+.3f}  p1 {:+.3f}  p99 {:+.3f} ns".format(
        points[2], points[1], points[3], points[0], points[4])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="ENDPOINTS:CLOCK_PINS of the extracted block")
    parser.add_argument("estimates", nargs="+", help="LABEL:ENDPOINTS:CLOCK_PINS of an estimate")
    arguments = parser.parse_args()

    reference_ends, reference_clocks = arguments.reference.split(":")
    reference_arrival = read_clocks(reference_clocks)
    for estimate in arguments.estimates:
        label, ends, clocks = estimate.split(":")
        for corner, role in [("slow", "setup"), ("fast", "hold")]:
            reference = read_ends(reference_ends, corner, role)
            estimated = read_ends(ends, corner, role)
            common = [pin for pin in reference if pin in estimated]
            failing = [pin for pin in common if reference[pin] < 0]
            print(f"{label}, {role} at the {corner} corner: {len(common)} endpoints within 2 ns in both, "
                  f"{len(reference) - len(common)} only in the extraction's list, "
                  f"{len(estimated) - len(common)} only in the estimate's")
            print("  estimate minus extraction: " + spread([estimated[pin] - reference[pin] for pin in common]))
            missed = [pin for pin in reference if reference[pin] < 0 and pin not in estimated]
            if missed:
                print(f"  {len(missed)} endpoints that fail in the extraction are not within 2 ns in the estimate")
            if failing:
                slack = numpy.array([estimated[pin] for pin in failing])
                print(f"  {len(failing)} endpoints fail in the extraction; there the estimate reads "
                      + spread(slack - numpy.array([reference[pin] for pin in failing])))
                print("    margin at global route (ns)       " + "  ".join(
                    f"{margin:5.2f}" for margin in [0.0, 0.05, 0.1, 0.15, 0.2, 0.3, 0.5]))
                print("    of these, below it there          " + "  ".join(
                    f"{int((slack < margin).sum()):5d}" for margin in [0.0, 0.05, 0.1, 0.15, 0.2, 0.3, 0.5]))
        arrival = read_clocks(clocks)
        pins = [pin for pin in reference_arrival if pin in arrival]
        difference = numpy.array([arrival[pin] - reference_arrival[pin] for pin in pins])
        print(f"{label}, clock arrival at {len(pins)} register and macro clock pins, slow corner, "
              f"estimate minus extraction: " + spread(difference))


if __name__ == "__main__":
    main()
