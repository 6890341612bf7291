# ==========================================================================
# test_vectors.py  Command vectors replay on a fresh page
# ==========================================================================

import subprocess
import sys
from pathlib import Path

from model import FULL, Engine, Page, lookup

ROOT = Path(__file__).resolve().parents[1]


def export(seed, count):
    command = [sys.executable, "-m", "model", "--seed", str(seed), "--count", str(count)]
    return subprocess.run(command, cwd=ROOT, check=True, capture_output=True, text=True).stdout.splitlines()


def test_vectors_repeat_and_replay():
    lines = export(seed=4, count=600)
    assert lines == export(seed=4, count=600)
    assert len(lines) == 600 + 64

    page = Page(FULL)
    engine = Engine(page)
    for line in lines:
        fields = line.split()
        numbers = [int(field, 0) for field in fields[1:] if field[0].isdigit()]
        if fields[0] == "connect":
            assert engine.connect(*numbers[:4]).register() == numbers[4]
        elif fields[0] == "disconnect":
            engine.disconnect(*numbers)
        elif fields[0] == "lookup":
            assert lookup(page, *numbers[:2]).register() == numbers[2]
        else:
            assert fields[0] == "word"
            assert page.raw(numbers[0]) == numbers[1]
