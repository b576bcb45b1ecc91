#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys

USAGE = "usage: stage.py NAME --in FILE... [--out FILE...] -- COMMAND..."


# the stamp hashes the command and input contents, never dates
def digest(command, inputs):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in sorted(inputs):
        hasher.update(b"\0file\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit(USAGE)
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    name = head[0]
    inputs, outputs, target = [], [], None
    for word in head[1:]:
        if word == "--in":
            target = inputs
        elif word == "--out":
            target = outputs
        elif target is None:
            sys.exit(f"stage.py: unexpected argument {word}")
        else:
            target.append(word)
    if not command:
        sys.exit("stage.py: no command")

    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stage.py: {name}: missing input {missing[0]}")

    stamp_dir = os.path.join(os.environ.get("BUILD_DIR", "build"), "stamps")
    os.makedirs(stamp_dir, exist_ok=True)
    stamp = os.path.join(stamp_dir, name + ".sha256")
    key = digest(command, inputs)
    if os.path.isfile(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"stage {name}: inputs unchanged, kept")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    lost = [path for path in outputs if not os.path.exists(path)]
    if lost:
        print(f"stage {name}: output {lost[0]} not written", file=sys.stderr)
        return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
