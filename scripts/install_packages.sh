#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# install_packages.sh : Debian and Python packages the project uses
# ------------------------------------------------------------------------------
set -euo pipefail

debian_packages=(make rsync python3 python3-numpy)
missing=()
for package in "${debian_packages[@]}"; do
  if ! dpkg-query -W -f='${Status}' "$package" 2>/dev/null | grep -q "install ok installed"; then
    missing+=("$package")
  fi
done
if [ "${#missing[@]}" -gt 0 ]; then
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq --no-install-recommends "${missing[@]}"
fi

# the project's Python imports numpy and docutils only
python3 -c "import numpy, docutils" 2>/dev/null || python3 -m pip install --quiet numpy docutils
