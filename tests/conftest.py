# ==========================================================================
# conftest.py  Model import path and figure summary
# ==========================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

FIGURES = {}


@pytest.fixture(scope="session")
def figures():
    return FIGURES


def pytest_terminal_summary(terminalreporter):
    if not FIGURES:
        return
    terminalreporter.section("model figures")
    for name, value in sorted(FIGURES.items()):
        terminalreporter.write_line(f"{name:<48} {value}")
