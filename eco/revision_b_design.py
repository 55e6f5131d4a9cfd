import argparse
import json
import pathlib
import re


def patched_files(patches):
    files = set()
    for patch in patches:
        for line in pathlib.Path(patch).read_text().splitlines():
            match = re.match(r"\+\+\+ b/(\S+)", line)
            if match:
                files.add(match.group(1))
    return files


def redirect(item, files, folder):
    if isinstance(item, dict):
        return {key: redirect(value, files, folder) for key, value in item.items()}
    if isinstance(item, list):
        return [redirect(value, files, folder) for value in item]
    if isinstance(item, str) and item in files:
        return f"{folder}/{item}"
    return item


def main():
    parser = argparse.ArgumentParser(description="Write a patched revision's design file from a committed one.")
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--folder", required=True, help="the folder that holds the patched copies")
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--revision", default="B", help="the revision named in messages")
    arguments = parser.parse_args()

    # Only the files that a patch changes move to the patched copy. The others
    # keep their committed paths, so a run of an unchanged level still matches
    # them by name and content.
    files = patched_files(arguments.patch)
    design = json.loads(pathlib.Path(arguments.design).read_text())
    redirected = redirect(design, files, arguments.folder.rstrip("/"))
    if redirected == design:
        raise SystemExit(f"revision {arguments.revision}: no file of {arguments.design} is changed by {', '.join(arguments.patch)}")
    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps(redirected, indent=2) + "\n")
    moved = sorted(files & set(json.dumps(design).replace('"', " ").split()))
    print(f"revision {arguments.revision}: {output} takes {', '.join(moved)} from {arguments.folder}")


if __name__ == "__main__":
    main()
