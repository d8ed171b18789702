"""Plain assignments of a flow configuration (config.mk)."""

import re
from pathlib import Path

ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*(\?=|:=|=|\+=)\s*(.*?)\s*$")


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    text = re.sub(r"\\\n", " ", Path(path).read_text())
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = ASSIGNMENT.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        if "$(" in value:
            continue
        if operator == "+=" and name in settings:
            settings[name] = f"{settings[name]} {value}"
        elif operator != "?=" or name not in settings:
            settings[name] = value
    return settings
