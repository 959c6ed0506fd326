"""Modules imported by the flow's Python scripts"""
import ast
import importlib
import os
import sys

# Keep pyplot from looking for a display
os.environ.setdefault("MPLBACKEND", "Agg")

LABEL = os.environ.get("PREFLIGHT_LABEL", sys.executable)
FILES = os.environ.get("PREFLIGHT_FILES", "").split()
EXTRA = os.environ.get("PREFLIGHT_MODULES", "").split()


def say(text):
    print(f"preflight: {text}", flush=True)


# Each module that a script imports, with the names taken from it
def imports(path):
    with open(path) as stream:
        tree = ast.parse(stream.read(), path)
    for node in ast.walk(tree):
        if isinstance(node, ast.Import):
            for alias in node.names:
                yield alias.name, ()
        elif isinstance(node, ast.ImportFrom) and node.level == 0:
            yield node.module, tuple(alias.name for alias in node.names)


def main():
    problems = []
    wanted = {}
    for module in EXTRA:
        wanted.setdefault((module, ()), "a command line of the flow")

    # Leave out the scripts' own modules, which sit beside them
    folders = {os.path.dirname(path) for path in FILES}
    for path in FILES:
        try:
            found = list(imports(path))
        except (OSError, SyntaxError) as error:
            problems.append(f"{LABEL} cannot read {path}: {error}")
            continue
        for module, names in found:
            top = module.split(".")[0]
            if any(os.path.isfile(os.path.join(folder, f"{top}.py")) for folder in folders):
                continue
            wanted.setdefault((module, names), path)

    # Import every module, and look up each name taken from it
    modules = set()
    for (module, names), source in sorted(wanted.items()):
        modules.add(module)
        try:
            loaded = importlib.import_module(module)
        except Exception as error:
            problems.append(f"{LABEL} module {module} ({source}): {type(error).__name__}: {error}")
            continue
        for name in names:
            if hasattr(loaded, name):
                continue
            try:
                importlib.import_module(f"{module}.{name}")
            except Exception as error:
                problems.append(f"{LABEL} name {module}.{name} ({source}): {type(error).__name__}: {error}")

    for problem in problems:
        say(f"MISSING {problem}")
    if problems:
        return 1
    scripts = "script" if len(FILES) == 1 else "scripts"
    say(f"ok      {LABEL} (Python {sys.version.split()[0]}): {len(modules)} modules of {len(FILES)} {scripts} "
        f"({' '.join(sorted(modules))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
