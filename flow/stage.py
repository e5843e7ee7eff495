# usage: stage.py STAMP_DIR STAGE PREVIOUS_STAGE|- OUTPUT... -- INPUT... -- COMMAND...

import hashlib
import os
import subprocess
import sys
import time


# A stage's stamp covers its inputs' content, FLOW_STAMP_SETTINGS and the
# previous stage's stamp, so new file dates alone never rerun a stage and any
# change upstream reruns every later one.
def digest(stage, previous, inputs):
    sha = hashlib.sha256()
    sha.update(stage.encode())
    sha.update(previous.encode())
    sha.update(os.environ.get("FLOW_STAMP_SETTINGS", "").encode())
    for path in sorted(inputs):
        sha.update(path.encode())
        with open(path, "rb") as handle:
            sha.update(handle.read())
    return sha.hexdigest()


def main():
    arguments = sys.argv[1:]
    first = arguments.index("--")
    second = arguments.index("--", first + 1)
    stamp_dir, stage, previous_stage, *outputs = arguments[:first]
    inputs = arguments[first + 1:second]
    command = arguments[second + 1:]

    previous = ""
    if previous_stage != "-":
        previous_path = os.path.join(stamp_dir, previous_stage + ".sha")
        if not os.path.exists(previous_path):
            sys.exit(f"stage {stage}: stage {previous_stage} has not run")
        previous = open(previous_path).read().strip()

    stamp_path = os.path.join(stamp_dir, stage + ".sha")
    wanted = digest(stage, previous, inputs)
    current = open(stamp_path).read().strip() if os.path.exists(stamp_path) else ""
    if current == wanted and all(os.path.exists(path) for path in outputs):
        print(f"stage {stage}: up to date")
        return

    # A stage that stops leaves no stamp and no outputs, so it runs again
    # next time and a stale result is never taken for a new one.
    for path in [stamp_path] + outputs:
        if os.path.exists(path):
            os.remove(path)
    start = time.time()
    print(f"stage {stage}: running from {time.strftime('%H:%M:%S')}", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"stage {stage}: failed with exit code {result.returncode} after {time.time() - start:.0f} s")
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {stage}: no {' '.join(missing)}")
    os.makedirs(stamp_dir, exist_ok=True)
    with open(stamp_path, "w") as handle:
        handle.write(wanted + "\n")
    print(f"stage {stage}: done in {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
