#!/usr/bin/env python3
"""Runs every test_* function of tests/model; full-size tests run unless --quick is given."""

import argparse
import importlib
import os
import sys
import time
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

MODULES = ("test_generator", "test_arith", "test_format", "test_review")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quick", action="store_true", help="skip the tests marked full-size, and list them")
    parser.add_argument("--model-root", help="checkout root whose model/ package is tested")
    parser.add_argument("names", nargs="*", help="run only tests whose name contains one of these")
    args = parser.parse_args()
    if args.model_root:
        os.environ["TRK_MODEL_ROOT"] = os.path.abspath(args.model_root)

    failed, passed, skipped, known = [], [], [], []
    for module_name in MODULES:
        try:
            module = importlib.import_module(module_name)
        except Exception:
            traceback.print_exc()
            failed.append(module_name)
            continue
        for name in sorted(n for n in dir(module) if n.startswith("test_")):
            test = getattr(module, name)
            label = "%s.%s" % (module_name, name)
            if args.names and not any(part in label for part in args.names):
                continue
            if args.quick and getattr(test, "full_size", False):
                skipped.append(label)
                continue
            started = time.time()
            reason = getattr(test, "known_failure", None)
            try:
                test()
            except AssertionError:
                if reason:
                    known.append(label)
                    print("known failure %s (%.1f s): %s" % (label, time.time() - started, reason), flush=True)
                    continue
                traceback.print_exc()
                failed.append(label)
                print("FAIL %s (%.1f s)" % (label, time.time() - started), flush=True)
                continue
            except Exception:
                traceback.print_exc()
                failed.append(label)
                print("FAIL %s (%.1f s)" % (label, time.time() - started), flush=True)
                continue
            if reason:
                failed.append(label)
                print("FAIL %s passes but is listed as a known failure" % label, flush=True)
                continue
            passed.append(label)
            print("pass %s (%.1f s)" % (label, time.time() - started), flush=True)

    for label in skipped:
        print("skipped (full-size, --quick) %s" % label)
    print("%d passed, %d failed, %d known failures, %d skipped"
          % (len(passed), len(failed), len(known), len(skipped)))
    if not passed and not failed and not known:
        print("FAIL: no test ran")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
