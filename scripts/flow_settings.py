# ----------------------------------------------------------------------
# flow_settings.py
# A level's flow settings, read from its make file
# ----------------------------------------------------------------------

import os
import re
from pathlib import Path

SETTING = re.compile(r"^([A-Z_][A-Z0-9_]*)\s*(\?|:)?=\s*(.*?)\s*$")
INCLUDE = re.compile(r"^include\s+(\S+)\s*$")
REFERENCE = re.compile(r"\$\((\w+)\)")


def shown(path):
    try:
        return str(Path(path).absolute().relative_to(Path.cwd()))
    except ValueError:
        return str(path)


def read_settings(path, fail):
    """Every setting of the make file at path, its references expanded.

    fail(message) is called, and must not return, where a reference is
    neither set in the file nor in the environment.
    """
    values = {}

    # A derivative's settings include the base's and override them
    def read(path):
        for line in Path(path).read_text().splitlines():
            line = line.split("#", 1)[0]
            if match := INCLUDE.match(line):
                read(match.group(1).replace("$(FLOW_DIR)", str(Path(path).parent)))
            elif (match := SETTING.match(line)) and not (match.group(2) == "?" and match.group(1) in values):
                values[match.group(1)] = match.group(3)

    read(path)

    def expand(text, depth=0):
        def value(match):
            name = match.group(1)
            if name in values and depth < 10:
                return expand(values[name], depth + 1)
            if name in os.environ:
                return os.environ[name]
            fail(f"{name} is neither set in {shown(path)} nor in the environment")
        return REFERENCE.sub(value, text)

    return {name: expand(text) for name, text in values.items()}
