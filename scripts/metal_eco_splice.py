#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

NET_START = re.compile(r"^    - (\S+)", re.M)


def read(path):
    with open(path) as handle:
        return handle.read()


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def split_nets(text, path):
    """The text before the NETS section, the entries by name in order, and the text after it."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"splice: {path} has no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    marks = [match.start() for match in NET_START.finditer(body)] + [len(body)]
    for begin, finish in zip(marks, marks[1:]):
        entry = body[begin:finish]
        name = NET_START.match(entry).group(1)
        if name in entries:
            sys.exit(f"splice: net {name} appears twice in {path}")
        entries[name] = entry
    return text[:start.start()], entries, text[end.start():]


def connections(entry):
    """The net's pins and properties as words, without its wiring."""
    return re.split(r"\n\s+\+ ROUTED\b", entry, maxsplit=1)[0].replace(";", " ").split()


def is_routed(entry):
    return re.search(r"^\s+\+ ROUTED\b", entry, re.M) is not None


def touched_in_round(eco_dir, round_number):
    """The nets that the scratch route of a round wired: the touched ones and those it released."""
    return set(read_names(os.path.join(eco_dir, "route", f"routed_{round_number}_nets.txt")))


def released_in_round(eco_dir, round_number):
    """The held nets that the scratch route of a round released over spare pins."""
    path = os.path.join(eco_dir, "route", f"released_{round_number}_nets.txt")
    return set(read_names(path)) if os.path.exists(path) else set()


def fail(failures):
    if failures:
        for failure in failures:
            print(f"splice: {failure}", file=sys.stderr)
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Splice the rerouted nets of an ECO round into its DEF.")
    parser.add_argument("--round", type=int, default=int(os.environ.get("ECO_ROUND", "1")))
    args = parser.parse_args()
    eco_dir = os.environ["ECO_DIR"]
    release_dir = os.environ.get("RELEASE_DIR", "")
    start = time.time()

    # A final.def exists only where every check of its round passed.
    final_path = os.path.join(eco_dir, "final.def")
    if os.path.exists(final_path):
        os.remove(final_path)

    # ROUND INPUT AND SCRATCH ROUTE
    if args.round == 1:
        input_path = os.path.join(eco_dir, "edited.def")
    else:
        input_path = os.path.join(eco_dir, "route", f"round_{args.round}.def")
    routed_path = os.path.join(eco_dir, "route", f"routed_{args.round}.def")
    touched = touched_in_round(eco_dir, args.round)
    released = released_in_round(eco_dir, args.round)
    input_text = read(input_path)
    input_head, input_nets, input_tail = split_nets(input_text, input_path)
    routed_head, routed_nets, _ = split_nets(read(routed_path), routed_path)

    # The scratch route must leave every net's pins as they were, wire only the touched nets, and
    # add no cell, which its antenna cure can do.
    failures = []
    differing = set(routed_nets) ^ set(input_nets)
    if differing:
        failures.append(f"the scratch route and its input differ in {len(differing)} net names")
    missing = sorted(touched - set(input_nets))
    if missing:
        failures.append(f"touched nets missing from {input_path}: {' '.join(missing[:10])}")
    unlisted = sorted(released - touched)
    if unlisted:
        failures.append(f"held nets released but not routed: {' '.join(unlisted[:10])}")
    for name, entry in routed_nets.items():
        if name not in input_nets:
            continue
        if connections(entry) != connections(input_nets[name]):
            failures.append(f"net {name}: the scratch route changed its pins")
        if name not in touched and is_routed(entry):
            failures.append(f"net {name}: held, but the scratch route wired it")
    for keyword in ("COMPONENTS", "PINS"):
        section = re.compile(rf"^{keyword} \d+ ;\n.*?^END {keyword}\n", re.M | re.S)
        if section.search(routed_head).group(0) != section.search(input_head).group(0):
            failures.append(f"the scratch route changed the {keyword} section")
    fail(failures)

    # SPLICE
    merged = [routed_nets[name] if name in touched else entry for name, entry in input_nets.items()]
    count_line = re.search(r"^NETS \d+ ;\n", input_text, re.M).group(0)
    final_text = input_head + count_line + "".join(merged) + input_tail

    # AGAINST EDITED.DEF AND THE RELEASE
    # Every net that no round touched keeps edited.def's wiring byte for byte, and all outside
    # the NETS section is the release's: no cell, fill cell, pin or supply wire has changed.
    all_touched = set()
    for earlier in range(1, args.round + 1):
        all_touched |= touched_in_round(eco_dir, earlier)
    edited_path = os.path.join(eco_dir, "edited.def")
    edited_head, edited_nets, edited_tail = split_nets(read(edited_path), edited_path)
    final_head, final_nets, final_tail = split_nets(final_text, final_path)
    changed = sorted(name for name, entry in edited_nets.items()
                     if name not in all_touched and final_nets.get(name) != entry)
    if changed:
        failures.append(f"{len(changed)} untouched nets differ from edited.def: {' '.join(changed[:10])}")
    added = sorted(set(final_nets) - set(edited_nets) - all_touched)
    if added:
        failures.append(f"nets that no round touched are new: {' '.join(added[:10])}")
    if release_dir:
        reference_path = os.path.join(release_dir, "final.def")
        reference_head, _, reference_tail = split_nets(read(reference_path), reference_path)
    else:
        reference_path, reference_head, reference_tail = edited_path, edited_head, edited_tail
    parts = (("before", final_head, reference_head), ("after", final_tail, reference_tail))
    for part, final_part, reference_part in parts:
        final_lines = final_part.splitlines()
        reference_lines = reference_part.splitlines()
        for number, (line, reference_line) in enumerate(zip(final_lines, reference_lines), 1):
            if line != reference_line:
                failures.append(f"{part} the NETS section, line {number} differs from {reference_path}: "
                                f"{line.strip()[:80]}")
                break
        else:
            if len(final_lines) != len(reference_lines):
                failures.append(f"{part} the NETS section, final.def has {len(final_lines)} lines and "
                                f"{reference_path} {len(reference_lines)}")
    fail(failures)
    with open(final_path, "w") as handle:
        handle.write(final_text)

    seconds = time.time() - start
    with open(os.path.join(eco_dir, "reports", "eco_times.txt"), "a") as times:
        times.write(f"round {args.round}  {'splice':<16} {seconds:8.1f} s\n")
    wired = sum(1 for name in touched if is_routed(final_nets[name]))
    print(f"splice: round {args.round}, {wired} of {len(touched)} touched nets wired "
          f"({len(released)} of them held nets routed again), "
          f"{len(edited_nets) - len(all_touched & set(edited_nets))} untouched nets as in edited.def, "
          f"all outside NETS as in {reference_path}, {seconds:.1f} s")


if __name__ == "__main__":
    main()
