#!/usr/bin/env python3
"""Endpoint by endpoint, how far the final slacks fell from the estimate."""

import argparse
import math
import statistics
import sys


def fail(name, message):
    print(f"endpoint-correlation {name}: FAIL {message}")
    sys.exit(1)


def read_list(name, path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(name, f"cannot read {path}: {error.strerror}")
    slacks = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2:
            fail(name, f"{path}:{number}: unparsed line '{line}'")
        endpoint, text = words
        try:
            slack = float(text)
        except ValueError:
            fail(name, f"{path}:{number}: unparsed slack '{text}'")
        if not math.isfinite(slack):
            fail(name, f"{path}:{number}: slack '{text}' is not finite")
        if endpoint in slacks:
            fail(name, f"{path}:{number}: {endpoint} is listed twice")
        slacks[endpoint] = slack
    if not slacks:
        fail(name, f"no endpoints in {path}")
    return slacks


# Ports have no pin name. Other pins than D, SI and ENA are those of macros
# at these levels.
def group(endpoint):
    if "/" not in endpoint:
        return "ports"
    pin = endpoint.rsplit("/", 1)[1]
    return pin if pin in ("D", "SI", "ENA") else "other pins"


# Linear between the two nearest ranks, as numpy's default
def quantile(ordered, share):
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="label of the comparison, such as 'corr_tile hold FF'")
    parser.add_argument("--estimate", required=True, help="endpoint list on the global routes' estimate")
    parser.add_argument("--final", required=True, help="endpoint list on the extracted wires")
    parser.add_argument("--margin", required=True, type=float, help="the stage's repair margin in ps")
    parser.add_argument("--band", type=float, default=10.0,
                        help="endpoints whose estimate is within the margin plus this many ps are near it")
    parser.add_argument("--shown", type=int, default=5, help="near endpoints with the largest falls to list")
    args = parser.parse_args()
    name = args.name

    estimate = read_list(name, args.estimate)
    final = read_list(name, args.final)
    matched = sorted(set(estimate) & set(final))
    estimate_only = sorted(set(estimate) - set(final))
    final_only = sorted(set(final) - set(estimate))
    if len(matched) < 2:
        fail(name, f"{len(matched)} endpoints in both lists")

    # a fall is a negative difference
    differences = {endpoint: final[endpoint] - estimate[endpoint] for endpoint in matched}
    ordered = sorted(differences.values())
    worst_endpoint = min(matched, key=lambda endpoint: (differences[endpoint], endpoint))

    limit = args.margin + args.band
    near = [endpoint for endpoint in matched if estimate[endpoint] <= limit]
    near_falls = sorted(near, key=lambda endpoint: (differences[endpoint], endpoint))
    over_margin = [endpoint for endpoint in near if -differences[endpoint] > args.margin]
    failing = [endpoint for endpoint in near if final[endpoint] < 0]

    print(f"endpoint-correlation {name}")
    print(f"  endpoints             {len(matched)} in both, {len(estimate_only)} in the estimate only, "
          f"{len(final_only)} in the final only")
    for label, names in (("estimate only", estimate_only), ("final only", final_only)):
        for endpoint in names[:args.shown]:
            print(f"  {label:<21} {endpoint}")
    print(f"  worst slack           estimate {min(estimate.values()):.1f} ps, final {min(final.values()):.1f} ps")
    print(f"  final - estimate      mean {statistics.fmean(ordered):+.2f} ps, "
          f"standard deviation {statistics.stdev(ordered):.2f} ps")
    print(f"  quantiles             0.1% {quantile(ordered, 0.001):+.2f} ps, 1% {quantile(ordered, 0.01):+.2f} ps, "
          f"5% {quantile(ordered, 0.05):+.2f} ps")
    print(f"  worst fall            {differences[worst_endpoint]:+.2f} ps at {worst_endpoint} "
          f"({estimate[worst_endpoint]:.1f} to {final[worst_endpoint]:.1f} ps)")
    groups = {}
    for endpoint in matched:
        groups.setdefault(group(endpoint), []).append(endpoint)
    for label in sorted(groups):
        members = groups[label]
        lowest = min(members, key=lambda endpoint: (differences[endpoint], endpoint))
        print(f"  {label:<21} {len(members)}, mean {statistics.fmean(differences[e] for e in members):+.2f} ps, "
              f"worst {differences[lowest]:+.2f} ps at {lowest}")
    if near:
        worst_near = near_falls[0]
        smallest = min(final[endpoint] for endpoint in near)
        print(f"  near the margin       {len(near)} estimated within {args.margin:g} + {args.band:g} ps; "
              f"final below 0: {len(failing)}, smallest final {smallest:.1f} ps")
        print(f"  their falls           worst {differences[worst_near]:+.2f} ps, "
              f"{len(over_margin)} fell more than the {args.margin:g} ps margin")
        for endpoint in near_falls[:args.shown]:
            print(f"  near                  {endpoint} {estimate[endpoint]:.1f} to {final[endpoint]:.1f} ps "
                  f"({differences[endpoint]:+.2f})")
    else:
        print(f"  near the margin       none estimated within {args.margin:g} + {args.band:g} ps")


if __name__ == "__main__":
    main()
