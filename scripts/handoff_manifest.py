import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def interface_result(slice_list, top_list):
    """The comparison of the slice's outline and pins with the top's master of the slice."""
    for path in (slice_list, top_list):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return False, f"{path} is missing or empty"
    with open(slice_list) as handle:
        own = handle.read().split("\n")
    with open(top_list) as handle:
        placed = handle.read().split("\n")
    own_pins = [line for line in own if line.startswith("PIN")]
    if own == placed:
        return True, f"the top's wfb_slice matches the slice: the outline and {len(own_pins)} pin shapes"
    own_size = next((line.split()[1:] for line in own if line.startswith("SIZE")), ["?", "?"])
    placed_size = next((line.split()[1:] for line in placed if line.startswith("SIZE")), ["?", "?"])
    missing = len(set(own_pins) - set(placed))
    return False, (f"the top's wfb_slice differs from the slice: outline {' x '.join(placed_size)} against "
                   f"{' x '.join(own_size)} database units, {missing} of {len(own_pins)} slice pin shapes not found at the top")


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off's manifest and checks that every view is there.")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--view", nargs=3, action="append", metavar=("VIEW", "FILE", "SOURCE"), required=True)
    parser.add_argument("--source", nargs=2, action="append", metavar=("SOURCE", "COPY"), default=[])
    parser.add_argument("--interface", nargs=2, metavar=("SLICE", "TOP"), required=True)
    args = parser.parse_args()

    manifest = os.path.join(args.dir, "MANIFEST")
    if os.path.exists(manifest):
        os.remove(manifest)

    # VIEWS
    rows = []
    missing = []
    for view, name, source in args.view:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            missing.append(f"FAIL: {view} view {path} is missing")
        elif os.path.getsize(path) == 0:
            missing.append(f"FAIL: {view} view {path} is empty")
        else:
            rows.append((view, name, source, sha256(path), os.path.getsize(path)))
    if missing:
        print("\n".join(missing))
        print(f"HANDOFF FAILED: {len(missing)} of {len(args.view)} views missing or empty, no manifest written")
        sys.exit(1)

    # SOURCES
    # The views are made from copies of the sources taken at the start, and
    # the copies' digests are the ones recorded.
    sources = []
    for source, copy in args.source:
        if not os.path.isfile(copy):
            print(f"FAIL: the copy {copy} of {source} is missing")
            sys.exit(1)
        sources.append((source, sha256(copy)))

    matched, interface = interface_result(*args.interface)

    width = max(len(row[1]) for row in rows)
    source_width = max(len(row[2]) for row in rows)
    with open(manifest, "w") as handle:
        handle.write(f"{'view':<8} {'file':<{width}} {'source':<{source_width}} sha256\n")
        for view, name, source, digest, _ in rows:
            handle.write(f"{view:<8} {name:<{width}} {source:<{source_width}} {digest}\n")
        handle.write(f"\n{'source':<{source_width}} sha256\n")
        for source, digest in sources:
            handle.write(f"{source:<{source_width}} {digest}\n")
        handle.write(f"\ninterface: {interface}\n")

    for view, name, _, _, size in rows:
        print(f"VIEW {view:<8} {name:<{width}} {size:>11,} bytes")
    print(f"MANIFEST {manifest}: {len(rows)} views")
    if not matched:
        print(f"FAIL: {interface}")
        print("HANDOFF FAILED: the levels do not match")
        sys.exit(1)
    print(f"INTERFACE {interface}")
    print("HANDOFF PASSED")


if __name__ == "__main__":
    main()
