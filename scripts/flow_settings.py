"""Variables of a flow configuration, with the files it includes, as make assigns them."""
import os
import re

# The flow gives DESIGN_CONFIG, and a configuration includes its neighbours through it.
INCLUDE = re.compile(r"^include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)$")
EXPORT = re.compile(r"^export(\s+[A-Za-z_]\w*)+$")
ASSIGNMENT = re.compile(r"^((?:(?:override|export)\s+)*)([A-Za-z_]\w*)\s*(::=|:=|\?=|\+=|=)\s*(.*)$")


def read_settings(path, settings=None, overridden=None, depth=0):
    """Returns the variables of a configuration as written (no expansion). A line that is neither a
    comment, an include, an export nor an assignment raises ValueError, since a conditional or a
    rule could change what the flow sees."""
    settings = {} if settings is None else settings
    overridden = set() if overridden is None else overridden
    if depth > 8:
        raise ValueError(f"{path}: includes nest deeper than 8 files")
    with open(path) as handle:
        text = handle.read()

    # continuation lines joined, each statement with the number of its first line
    statements, first, parts = [], None, []
    for number, line in enumerate(text.split("\n"), 1):
        first = first or number
        parts.append(line[:-1] if line.endswith("\\") else line)
        if not line.endswith("\\"):
            statements.append((first, " ".join(part.strip() for part in parts)))
            first, parts = None, []

    for number, line in statements:
        line = line.split("#")[0].strip()
        if not line or EXPORT.match(line):
            continue

        include = INCLUDE.match(line)
        if include:
            # resolved against the folder of the file that holds the include
            included = os.path.join(os.path.dirname(path), include.group(1))
            read_settings(included, settings, overridden, depth + 1)
            continue

        match = ASSIGNMENT.match(line)
        if not match:
            raise ValueError(f"{path}:{number} can't be read: {line}")
        words, name, operator, value = match.groups()
        override = "override" in words.split()

        # After an override, only another override changes the variable, as in make.
        if name in overridden and not override:
            continue
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and settings.get(name):
            value = f"{settings[name]} {value}"
        settings[name] = value.strip()
        if override:
            overridden.add(name)
    return settings


def number(settings, name):
    """A variable that must hold a plain number."""
    if name not in settings:
        raise ValueError(f"the configuration sets no {name}")
    try:
        return float(settings[name])
    except ValueError:
        raise ValueError(f"{name} is no number: '{settings[name]}'") from None
