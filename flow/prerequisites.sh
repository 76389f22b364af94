#!/usr/bin/env bash
# Tools and Python packages of the flow
#
# usage: flow/prerequisites.sh [--check-only]
set -uo pipefail

install=yes
[ "${1:-}" = --check-only ] && install=no
export PIP_DISABLE_PIP_VERSION_CHECK=1

# list what is missing, as Debian packages, Python packages and problems to report
survey() {
  packages=()
  modules=()
  problems=()
  for tool in make git timeout yosys nextpnr-ecp5 ecppack verilator iverilog python3; do
    if ! command -v "$tool" > /dev/null; then
      problems+=("$tool")
      case $tool in
        timeout) packages+=(coreutils) ;;
        ecppack) packages+=(fpga-trellis) ;;
        python3) packages+=(python3 python3-pip) ;;
        *) packages+=("$tool") ;;
      esac
    fi
  done

  # Debian's Yosys has no read_slang, and Verilator 4 cannot build the testbench, so neither
  # is fixed by an install.
  if command -v yosys > /dev/null && ! yosys -p 'help read_slang' 2>&1 | grep -q 'read_slang \['; then
    problems+=("read_slang in yosys")
  fi
  if command -v verilator > /dev/null; then
    version=$(verilator --version | awk '{print $2}')
    [ "${version%%.*}" -ge 5 ] 2>/dev/null || problems+=("Verilator 5 (found $version)")
  fi
  if command -v python3 > /dev/null; then
    python3 -c 'import pytest' 2> /dev/null || { modules+=(pytest); problems+=("pytest for python3"); }
    python3 -c 'import yaml' 2> /dev/null || { modules+=(pyyaml); problems+=("PyYAML for python3"); }
  fi
}

echo "prerequisites: checking tools"
survey

# install missing tools from Debian
if [ $install = yes ] && [ ${#packages[@]} -gt 0 ]; then
  echo "prerequisites: installing ${packages[*]}"
  apt-get update -q && DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${packages[@]}" ||
    echo "prerequisites: apt-get failed"
  survey
fi

# install missing Python packages from PyPI
if [ $install = yes ] && [ ${#modules[@]} -gt 0 ]; then
  echo "prerequisites: installing ${modules[*]} for $(command -v python3)"
  python3 -m pip install --quiet --no-cache-dir "${modules[@]}" || echo "prerequisites: pip failed"
  survey
fi

if [ ${#problems[@]} -gt 0 ]; then
  printf -v list '%s, ' "${problems[@]}"
  echo "prerequisites: FAIL, missing ${list%, }"
  exit 1
fi
echo "prerequisites: make, git, timeout, yosys with read_slang, nextpnr-ecp5, ecppack, Verilator $version, iverilog, python3 with pytest and PyYAML found"
