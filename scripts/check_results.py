# ----------------------------------------------------------------------
# check_results.py    PASS and FAIL lines of the own checks
# ----------------------------------------------------------------------

import sys

_results = []


def result(ok, name, detail):
    _results.append(bool(ok))
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def finish():
    passed = sum(_results)
    failed = len(_results) - passed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not _results else 0)
