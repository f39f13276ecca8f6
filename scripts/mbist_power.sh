#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

main_report=${MBIST_POWER_MAIN:-build/signoff/palmchat_bf/report.json}
mbist_out=build/signoff/palmchat_bf_mbist

# COMPARE
# Both figures are sign-off's own power_mw: the main run over the burst window, the MBIST run over 20 us of
# the first march group (design review finding B4).
compare() {
    python3 - "$1" "$2" <<'PY'
import json
import sys

def power(path):
    try:
        with open(path) as handle:
            return float(json.load(handle)["figures"]["power_mw"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"mbist_power: cannot read power_mw from {path}: {error}")

functional = power(sys.argv[1])
mbist = power(sys.argv[2])
verdict = "PASS" if mbist < functional else "FAIL"
print(f"mbist_power {mbist:.2f} mW against the functional peak {functional:.2f} mW {verdict}")
sys.exit(verdict != "PASS")
PY
}

if [ "${1:-}" = "--self-test" ]; then
    scratch=$(mktemp -d)
    echo '{"figures": {"power_mw": 60.0}}' > $scratch/main.json
    echo '{"figures": {"power_mw": 106.0}}' > $scratch/mbist.json
    if compare $scratch/main.json $scratch/mbist.json; then
        echo "mbist_power: the self-test passed a march above the functional peak"
        exit 1
    fi
    echo "mbist_power: the self-test failed the march above the functional peak, as it must"
    rm -rf $scratch
    shift
fi

if [ ! -f "$main_report" ]; then
    echo "mbist_power: no main sign-off report at $main_report"
    echo "mbist_power FAIL"
    exit 1
fi

# MBIST RUN
signoff run signoff/palmchat_bf_mbist.toml --only power --out $mbist_out > $mbist_out.log 2>&1
compare "$main_report" "$mbist_out/report.json"
