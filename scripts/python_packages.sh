#!/usr/bin/env bash
# Python packages of the hand-off pictures
set -uo pipefail
cd "$(dirname "$0")/.."

target=${1:-build/python}
requirements=scripts/python_requirements.txt
python=$target/bin/python3
installed=$target/requirements.txt
count=$(grep -c '==' "$requirements")

# Keep an environment that already holds the same list
if [[ -x $python ]] && cmp -s "$requirements" "$installed" && MPLBACKEND=Agg "$python" -c "import matplotlib.pyplot" 2> /dev/null; then
  echo "python_packages: $target already holds the $count pinned packages"
  exit 0
fi

# Make a fresh environment from python3
start=$SECONDS
echo "python_packages: new environment in $target from $(python3 --version 2>&1)"
if ! python3 -m venv --clear "$target"; then
  echo "python_packages: FAIL python3 -m venv $target"
  exit 1
fi

# Install the pinned list from wheels alone, to avoid compiling on the build machine
echo "python_packages: installing $count packages from $requirements"
if ! "$python" -m pip install --quiet --disable-pip-version-check --only-binary :all: -r "$requirements"; then
  echo "python_packages: FAIL pip install -r $requirements"
  exit 1
fi
cp "$requirements" "$installed"
"$python" -m pip list --disable-pip-version-check --format freeze | sed 's/^/  /'
echo "python_packages: installed in $((SECONDS - start)) s"
