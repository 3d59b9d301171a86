import argparse
import importlib
import pathlib
import re
import shutil
import sys


def stop(message):
    sys.exit(f"stock_rules: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", help="the installed sign-off's root folder, found from the signoff command if not given")
arguments = parser.parse_args()

# SIGN-OFF'S ROOT
# The signoff command is a launcher two levels below the folder that holds the package.
if arguments.signoff:
    root = pathlib.Path(arguments.signoff).resolve()
else:
    launcher = shutil.which("signoff")
    if launcher is None:
        stop("no signoff command on PATH")
    root = pathlib.Path(launcher).resolve().parent.parent
if not (root / "signoff" / "asap7.py").is_file():
    stop(f"{root} holds no signoff/asap7.py")

# STOCK LIST
# Nothing is written into the installed package.
sys.dont_write_bytecode = True
sys.path.insert(0, str(root))
try:
    module = importlib.import_module("signoff.asap7")
except Exception as error:
    stop(f"cannot load sign-off's ASAP7 rules from {root}: {error}")
if pathlib.Path(module.__file__).resolve() != (root / "signoff" / "asap7.py").resolve():
    stop(f"signoff.asap7 was loaded from {module.__file__}, not from {root}")
stock = getattr(module, "STOCK", None)
if not isinstance(stock, (set, frozenset, list, tuple)):
    stop(f"{module.__file__} has no STOCK list of rules")
if not stock:
    stop(f"the STOCK list in {module.__file__} is empty")
for rule in stock:
    if not isinstance(rule, str) or not re.fullmatch(r"[A-Za-z0-9_.\-]+", rule):
        stop(f"the STOCK list in {module.__file__} holds {rule!r}, which is no rule name")
print("\n".join(sorted(stock)))
