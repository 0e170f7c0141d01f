"""Shared set-up of the model tests."""

import os
import sys

# One BLAS thread, because the suite shares the machine with other jobs
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)


def pytest_configure(config):
    config.addinivalue_line("markers", "full: product-length run, skipped unless selected with -m full")


def pytest_collection_modifyitems(config, items):
    if "full" in (config.getoption("markexpr") or "").replace("not full", ""):
        return
    skip = pytest.mark.skip(reason="product-length run, select with -m full")
    for item in items:
        if "full" in item.keywords:
            item.add_marker(skip)

