"""Write the record of a make signoff run: for each level, the sign-off verdict and its check lines, the final
DEF's SHA-256 and the own checks that failed, from the build folder. A level without a verdict line, a check line
that does not parse or a missing file stops the record with an error, so that no level reads as passed by omission.

usage: signoff_excerpt.py COMMIT LEVEL... > runs/signoff_clean_checkout.txt
The build folders lie in build/ or in $BUILD_ROOT.
"""
import hashlib
import os
import re
import sys

CHECK = re.compile(r"^(PASS|FAIL|OPEN|ERROR) +(\w+) +(\d+) of (\d+) items passed, (\d+) s$")
VERDICT = re.compile(r"^SIGNOFF (PASS|FAIL|OPEN|PARTIAL) (\S+?):? ")


def level_record(level):
    build = os.path.join(os.environ.get("BUILD_ROOT", "build"), level)
    lines = [f"== {level}"]
    verdict = None
    checks = 0
    with open(os.path.join(build, "signoff.log")) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith(("PASS ", "FAIL ", "OPEN ", "ERROR ")):
                if not CHECK.match(line):
                    sys.exit(f"FAIL {level}: check line does not parse: {line}")
                lines.append(line)
                checks += 1
            elif line.startswith("SIGNOFF "):
                if not VERDICT.match(line) or VERDICT.match(line).group(2) != level:
                    sys.exit(f"FAIL {level}: verdict line does not parse: {line}")
                verdict = line
    if verdict is None or checks == 0:
        sys.exit(f"FAIL {level}: no verdict or no check line in {build}/signoff.log")
    lines.append(verdict)
    with open(os.path.join(build, "6_final.def"), "rb") as layout:
        lines.append(f"final DEF sha256 {hashlib.sha256(layout.read()).hexdigest()}")
    failed = os.path.join(build, "own_checks.failed")
    if os.path.exists(failed):
        with open(failed) as groups:
            lines.append("own checks failed: " + " ".join(groups.read().split()))
    else:
        lines.append("own checks: every group passed")
    return lines


def main():
    commit, levels = sys.argv[1], sys.argv[2:]
    if not levels:
        sys.exit("FAIL no level named")
    out = [f"# Written by scripts/signoff_excerpt.py (make signoff_excerpt) from the build folders of make signoff",
           f"# on a clean checkout of {commit}. Each level: sign-off's check lines and verdict, the final DEF and",
           "# the own check groups that failed."]
    for level in levels:
        out += level_record(level)
    print("\n".join(out))


if __name__ == "__main__":
    main()
