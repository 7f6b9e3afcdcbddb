"""Manifest of one hand-off folder: each view's sha256 and the files that it is written from."""

import argparse
import hashlib
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--note", action="append", default=[], help="line for the manifest's head")
parser.add_argument("entries", nargs="+", help="VIEW=SOURCE[,SOURCE...], VIEW relative to the folder")
arguments = parser.parse_args()

folder = pathlib.Path(arguments.folder)
manifest = folder / "manifest.txt"

# Views
rows = []
for entry in arguments.entries:
    view, _, sources = entry.partition("=")
    if not sources:
        raise SystemExit(f"manifest: {entry} names no source")
    path = folder / view
    if not path.is_file():
        raise SystemExit(f"manifest: {path} is missing")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    rows.append((view, digest.hexdigest(), " ".join(sources.split(","))))

# Every file in the folder is listed, so that a stale view can't ride along.
listed = {view for view, _, _ in rows} | {manifest.name, manifest.with_suffix(".new").name}
unlisted = sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file() and str(path.relative_to(folder)) not in listed)
if unlisted:
    raise SystemExit(f"manifest: {folder} holds files that no view names: {', '.join(unlisted)}")

width = max(len(view) for view, _, _ in rows)
with open(manifest.with_suffix(".new"), "w") as out:
    for note in arguments.note:
        out.write(f"# {note}\n")
    for view, digest, sources in rows:
        out.write(f"{view:<{width}}  {digest}  {sources}\n")
manifest.with_suffix(".new").rename(manifest)
print(f"handoff: {manifest}, {len(rows)} views")
