#!/usr/bin/env bash
# Tool and Python package check
set -u -o pipefail

tools="yosys nextpnr-ecp5 ecppack verilator iverilog python3 make git cc pkg-config"
packages="numpy pytest pyftdi==0.57.2"
libraries="libftdi1"
passed=0
failed=0
missing=()

# Pick the list, since only the release runs the protocol models
mode=${1:-}
case $mode in
  ci) ;;
  release) tools="$tools rumur gcc" ;;
  *)
    echo "usage: check_tools.sh ci|release"
    exit 2
    ;;
esac

# Install the Python packages for CI
if [ "$mode" = ci ]; then
  echo "tools: installing Python packages $packages"
  if PIP_NO_CACHE_DIR=1 PIP_DISABLE_PIP_VERSION_CHECK=1 python3 -m pip install --quiet $packages; then
    passed=$((passed + 1))
  else
    echo "tools: FAIL pip could not install $packages"
    failed=$((failed + 1))
  fi
fi

# Install rumur where this machine allows it
if [ "$mode" = release ] && ! command -v rumur > /dev/null; then
  if [ "$(id -u)" -eq 0 ] && command -v apt-get > /dev/null; then
    echo "tools: installing rumur with apt-get"
    apt-get update -qq && apt-get install -y -qq rumur
  else
    echo "tools: rumur cannot be installed here, apt-get install rumur needs root"
  fi
fi

# Install the development files of the C libraries that the host C library links, where this machine allows it
if ! pkg-config --exists $libraries 2> /dev/null; then
  if [ "$(id -u)" -eq 0 ] && command -v apt-get > /dev/null; then
    echo "tools: installing libftdi1-dev with apt-get"
    apt-get update -qq && apt-get install -y -qq libftdi1-dev pkg-config
  else
    echo "tools: libftdi1-dev cannot be installed here, apt-get install libftdi1-dev needs root"
  fi
fi

# Check the tools
for tool in $tools; do
  if command -v "$tool" > /dev/null; then
    echo "tools: found $tool at $(command -v "$tool")"
    passed=$((passed + 1))
  else
    echo "tools: FAIL $tool is not installed, the flow cannot run without it"
    missing+=("$tool")
    failed=$((failed + 1))
  fi
done

# Check the Python packages and any pinned version
for package in $packages; do
  name=${package%%==*}
  pin=
  [ "$name" != "$package" ] && pin=${package#*==}
  if ! python3 -c "import $name" 2> /dev/null; then
    echo "tools: FAIL python3 cannot import $name"
    missing+=("Python package $name")
    failed=$((failed + 1))
    continue
  fi
  version=$(python3 -c "import importlib.metadata as m; print(m.version('$name'))" 2> /dev/null)
  if [ -n "$pin" ] && [ "$version" != "$pin" ]; then
    echo "tools: FAIL Python package $name is $version, $pin is needed"
    missing+=("Python package $name $pin (found $version)")
    failed=$((failed + 1))
  else
    echo "tools: found Python package $name $version"
    passed=$((passed + 1))
  fi
done

# Check the C libraries through pkg-config, as the C library's Makefile finds them
for library in $libraries; do
  if version=$(pkg-config --modversion "$library" 2> /dev/null); then
    echo "tools: found C library $library $version"
    passed=$((passed + 1))
  else
    echo "tools: FAIL pkg-config does not find the C library $library, the device back end of the host C library cannot build without it"
    missing+=("C library $library")
    failed=$((failed + 1))
  fi
done

# Name what is missing and how to install it
if [ ${#missing[@]} -ne 0 ]; then
  echo "tools: missing: $(IFS=,; echo "${missing[*]}" | sed 's/,/, /g')"
fi
if printf '%s\n' "${missing[@]}" | grep -q '^Python package'; then
  echo "tools: install the Python packages with python3 -m pip install $packages"
fi
if printf '%s\n' "${missing[@]}" | grep -qx 'C library libftdi1'; then
  echo "tools: install libftdi1 as root with apt-get install -y libftdi1-dev"
fi
if printf '%s\n' "${missing[@]}" | grep -qx rumur; then
  echo "tools: install rumur as root with apt-get install -y rumur"
fi
echo "tools: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
