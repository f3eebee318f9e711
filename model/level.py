"""Level settings from a design file"""
import json
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DESIGN = "design.json"
SETTINGS_FILE = re.compile(r"^rtl/cfr_level_\w+\.sv$")


class LevelError(Exception):
    pass


def parameter(text, name, path):
    """Value of one parameter of the level package: decimal or SystemVerilog based."""
    match = re.search(r"parameter\s+[\w\s\[\]:]*?\b" + name + r"\s*=\s*([^;]+);", text)
    if match is None:
        raise LevelError(f"{name} not found in {path}")
    literal = match.group(1).replace("_", "").strip()
    based = re.fullmatch(r"(?:\d+)?'([hdbo])([0-9a-fA-F]+)", literal)
    if based:
        return int(based.group(2), {"h": 16, "d": 10, "b": 2, "o": 8}[based.group(1)])
    if re.fullmatch(r"\d+", literal):
        return int(literal)
    raise LevelError(f"{name} in {path} is not a literal: {literal}")


class Level:
    """GENERATORS, ID and vector runs of one level, as its design file chooses them"""

    def __init__(self, design=DEFAULT_DESIGN, root=ROOT):
        self.design = design
        self.root = root
        with open(os.path.join(root, design)) as handle:
            description = json.load(handle)

        # Take the one settings package that the design file names
        chosen = [f for f in description["files"] if SETTINGS_FILE.match(f)]
        if len(chosen) != 1:
            raise LevelError(f"{design} names {len(chosen)} level settings files, expected one")
        self.settings = chosen[0]
        with open(os.path.join(root, self.settings)) as handle:
            text = handle.read()
        self.generators = parameter(text, "GENERATORS", self.settings)
        self.block_id = parameter(text, "BLOCK_ID", self.settings)
        self.metal_revision = parameter(text, "METAL_REVISION", self.settings)
        if not 2 <= self.generators <= 5:
            raise LevelError(f"GENERATORS = {self.generators} in {self.settings}, expected 2 to 5")

        # Read the run names from the bench plusargs
        self.runs = []
        for entry in description["bench"]["plusargs"]:
            names = re.findall(r"(?:^|\s)\+test=(\S+)", entry)
            if len(names) != 1:
                raise LevelError(f"{design}: bench entry '{entry}' names no single test")
            self.runs.append(names[0])
        folders = {os.path.dirname(name) for name in self.runs}
        if len(folders) != 1:
            raise LevelError(f"{design}: bench runs lie in several folders: {sorted(folders)}")
        self.folder = os.path.normpath(os.path.join("tests", "cases", folders.pop()))

    @property
    def chip_id(self):
        return self.block_id | (self.metal_revision << 4)

    def scenario_names(self):
        return [os.path.basename(name) for name in self.runs]

    def describe(self):
        return (f"{self.design}: {self.settings}, GENERATORS = {self.generators}, "
                f"ID {self.chip_id:08x}, {len(self.runs)} runs in {self.folder}")
