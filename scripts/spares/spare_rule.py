# Spare cell rule for the Python checks

# The mix is read by spare_rule.tcl, the one reader of flow/<level>/spare.tcl,
# so that the Tcl and Python checks apply the same rule.
import os
import re
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
NAME = re.compile(r"^spare_(\d+)_([A-Za-z0-9_]+)$")
LEVELS = ("crg_part", "sutlej_crg")


class SpareError(Exception):
    pass


class SpareRule:
    def __init__(self, level):
        if level not in LEVELS:
            raise SpareError(f"spare mix: no level {level}")
        self.level = level
        try:
            result = subprocess.run(["tclsh", os.path.join(HERE, "spare_rule.tcl"), "mix", level],
                                    capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SpareError(f"spare mix: tclsh did not run: {error}")
        if result.returncode != 0:
            raise SpareError(result.stderr.strip() or f"spare mix: tclsh exited with {result.returncode}")
        self.kinds = {}
        for line in result.stdout.splitlines():
            words = line.split()
            if len(words) != 2:
                raise SpareError(f"spare mix: unparsed line from spare_rule.tcl: {line}")
            self.kinds[words[0]] = words[1]
        if not self.kinds:
            raise SpareError(f"spare mix: no kind for {level}")

    def kind(self, name, master):
        """Kind of a spare, or None for an instance that is not one."""
        found = NAME.match(name)
        if found and self.kinds.get(found.group(2)) == master:
            return found.group(2)
        return None

    def misnamed(self, name, master):
        """Why an instance with a spare's name is not a spare, or None."""
        found = NAME.match(name)
        if not found:
            return None
        kind = found.group(2)
        if kind not in self.kinds:
            return f"{name} ({master}) is named as a spare, but {kind} is no kind of the mix"
        if self.kinds[kind] != master:
            return f"{name} is named as a spare, but {master} is not the mix's {self.kinds[kind]}"
        return None
