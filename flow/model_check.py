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
    parser.add_argument("--base-model", help="the model's table in the mode without the lanes' inner constants")
    parser.add_argument("--base-flat", help="flat timing's table in that mode")
    args = parser.parse_args()
    if bool(args.base_model) != bool(args.base_flat):
        print(f"MODEL {args.mode} {args.corner} FAIL --base-model and --base-flat go together")
        return 1

    try:
        model = load(args.model)
        flat = load(args.flat)
        base_model = load(args.base_model) if args.base_model else None
        base_flat = load(args.base_flat) if args.base_flat else None
    except (OSError, ValueError) as error:
        print(f"MODEL {args.mode} {args.corner} FAIL {error}")
        return 1

    # INNER CONSTANTS
    # A mode that holds pins inside the lanes constant (mbist holds each lane's registered
    # bist_mode) gives flat timing what the model, which has no inner pins, can't see: a
    # constant removes arcs and settles the conditions of timing checks, so flat slack can
    # only rise. Its share at a key is flat timing's gain over the base mode less the
    # model's, which is the top's own constants' share. A model that reads pessimistic by
    # more than the bound is credited that share, never more than it reads pessimistic, and
    # what is left is held to the bound; optimism gets no credit.
    credits = {}
    if base_model is not None:
        missing = sorted(key for key in model if key not in base_model or key not in base_flat)
        if missing:
            print(f"MODEL {args.mode} {args.corner} FAIL {len(missing)} paths with no base-mode figure "
                  f"(first {missing[0][1]})")
            return 1
        for key in model:
            if key in flat:
                share = ((flat[key]["slack"] - base_flat[key]["slack"])
                         - (model[key]["slack"] - base_model[key]["slack"]))
                credits[key] = max(0.0, share)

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
            if field == "slack" and credits:
                def left(pair):
                    difference = pair[2]["slack"] - pair[1]["slack"]
                    if difference > 0:
                        difference -= min(difference, credits[check, pair[0]])
                    return difference
                key, seen, truth = max(chosen, key=lambda pair: abs(left(pair)))
                share = credits[check, key]
                difference = left((key, seen, truth))
                words.append(f"{check} slack {difference:+.1f} ps after the inner constants' share "
                             f"({key}, share {share:.1f} ps)")
            if abs(difference) > args.bound:
                faults.append(f"{check} {field} off by {difference:+.1f} ps at {key}"
                              + (" after the inner constants' share" if field == "slack" and credits else ""))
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
