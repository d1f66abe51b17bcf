import argparse
import csv
import sys

COLUMNS = ["check", "key", "class", "slack", "edge", "arrival", "start", "end", "shift"]


def load(path):
    """Worst slack for each check and key, with its path's arrival."""
    paths = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        if next(rows, None) != COLUMNS:
            raise ValueError(f"{path}: not a boundary path table")
        for number, row in enumerate(rows, 2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            check, key, kind, slack, edge, arrival, start, end = row[:8]
            if check not in ("setup", "hold") or edge not in ("^", "v"):
                raise ValueError(f"{path}:{number}: check {check}, edge {edge}")
            slack = float(slack)
            if (check, key) not in paths or slack < paths[check, key]["slack"]:
                paths[check, key] = {"slack": slack, "edge": edge, "arrival": float(arrival),
                                     "class": kind, "start": start, "end": end}
    if not paths:
        raise ValueError(f"{path}: no paths")
    return paths


def largest(pairs, field):
    return max(pairs, key=lambda pair: abs(pair[2][field] - pair[1][field]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="boundary paths of the top with the lane's Liberty")
    parser.add_argument("--flat", required=True, help="boundary paths of the flat top")
    parser.add_argument("--bound", type=float, required=True, help="ps")
    parser.add_argument("--details", help="every matched path, with both views' figures")
    args = parser.parse_args()

    try:
        model = load(args.model)
        flat = load(args.flat)
    except (OSError, ValueError) as error:
        print(f"MODEL {args.mode} {args.corner} FAIL {error}")
        return 1

    # MATCHING
    faults = []
    only_model = sorted(set(model) - set(flat))
    only_flat = sorted(set(flat) - set(model))
    if only_model or only_flat:
        faults.append(f"{len(only_model)} paths only with the model, {len(only_flat)} only flat "
                      f"(first {(only_model + only_flat)[0][1]})")

    # DIFFERENCES
    # Flat minus model: a positive slack difference is pessimism in the model.
    words = []
    rows = []
    for check in ("setup", "hold"):
        pairs = [(key, model[check, key], flat[check, key]) for (kind, key) in model
                 if kind == check and (check, key) in flat]
        if not pairs:
            faults.append(f"no {check} path in both views")
            continue
        # Arrivals compare only where both worst paths end on the same edge, as the
        # setup or hold time differs between edges.
        same_edge = [pair for pair in pairs if pair[1]["edge"] == pair[2]["edge"]]
        for field, chosen in (("slack", pairs), ("arrival", same_edge)):
            if not chosen:
                faults.append(f"no {check} path ends on the same edge in both views")
                continue
            key, seen, truth = largest(chosen, field)
            difference = truth[field] - seen[field]
            words.append(f"{check} {field} {difference:+.1f} ps ({key})")
            if abs(difference) > args.bound:
                faults.append(f"{check} {field} off by {difference:+.1f} ps at {key}")
        words.append(f"{len(pairs) - len(same_edge)} {check} paths on another edge")
        rows.extend((check, key, seen, truth) for key, seen, truth in pairs)

    if args.details:
        with open(args.details, "w") as handle:
            handle.write("check\tkey\tclass\tmodel_slack\tflat_slack\tmodel_edge\tflat_edge\tmodel_arrival\tflat_arrival\n")
            for check, key, seen, truth in sorted(rows, key=lambda row: -abs(row[3]["slack"] - row[2]["slack"])):
                handle.write(f"{check}\t{key}\t{seen['class']}\t{seen['slack']:.2f}\t{truth['slack']:.2f}\t"
                             f"{seen['edge']}\t{truth['edge']}\t{seen['arrival']:.2f}\t{truth['arrival']:.2f}\n")

    verdict = "FAIL" if faults else "PASS"
    print(f"MODEL {args.mode} {args.corner} {verdict} {len(rows)} paths, bound {args.bound:g} ps: " + ", ".join(words))
    for fault in faults:
        print(f"  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
