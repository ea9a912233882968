import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="copy the sources and apply a revision's patches")
parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
parser.add_argument("--patch", action="append", default=[], help="patch applied with -p1, in the order given")
parser.add_argument("sources", nargs="+", help="files and folders copied")
arguments = parser.parse_args()

out = pathlib.Path(arguments.out)

# COPY
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for source in arguments.sources:
    path = pathlib.Path(source)
    if path.is_dir():
        shutil.copytree(path, out / path)
    elif path.is_file():
        (out / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(path, out / path)
    else:
        sys.exit(f"eco_sources: {source} is missing")

# PATCHES
# A patch that does not apply cleanly stops the copy, and so does one that leaves a reject file.
for patch in arguments.patch:
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                             "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_sources: {patch} does not apply\n{result.stdout}{result.stderr}")
    rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
    if rejects:
        sys.exit(f"eco_sources: {patch} left {rejects[0]}")
    print(f"eco_sources: applied {patch}")


# DESIGN FILES
# Paths in a design file count from the project's root, so they are moved into the copy. The bench reads its
# tables from the copy too.
def moved(path):
    return str(out / path) if (out / path).exists() else path


for design in [out / "design.json"] + sorted((out / "designs").glob("*.json")):
    if not design.exists():
        continue
    data = json.loads(design.read_text())
    for key in ("files", "inc"):
        data[key] = [moved(path) for path in data.get(key, [])]
    if data.get("model"):
        data["model"] = moved(data["model"])
    bench = data.get("bench", {})
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    bench["plusargs"] = [f"{plusargs} +cases={out}/tests/cases" for plusargs in bench.get("plusargs", [])]
    design.write_text(json.dumps(data, indent=2) + "\n")
    print(f"eco_sources: wrote {design}")
