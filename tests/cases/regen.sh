#!/bin/sh
# ============================================================================
# regen.sh : regenerate or check the committed model cases
# ============================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
bin=${MODEL_BIN:-$root/build/model}
make -s -C "$root/model" BUILD="$bin"

# ---------------------------------------------------------------- target
mode=${1:-write}
case $mode in
write)
    work=$root
    ;;
--check)
    scratch=$(mktemp -d)
    trap 'rm -rf "$scratch"' EXIT
    work=$scratch
    mkdir -p "$work/tables" "$work/tests/cases"
    ;;
*)
    echo "usage: regen.sh [--check]" >&2
    exit 2
    ;;
esac

# ---------------------------------------------------------------- tables
python3 "$root/tools/gen_weights.py" -o "$work/tables/weights_default.hex"
cd "$work/tests/cases"
python3 "$root/tools/gen_weights.py" -o weights_swap.hex --shift -1.5

# ---------------------------------------------------------------- generated events
while read -r name events extra; do
    "$bin/pfgen" --seed "ci-$name" --category "$name" --events "$events" \
        -o "gen_$name.evt" $extra
done <<LIST
pileup      32
boundary    30
overflow    30
empty       26
lostlane    56
misaligned  56
crcerror    32
crcoverflow 28
mixed       60 --swap weights_swap.hex
edges       36
LIST

# ---------------------------------------------------------------- directed events
for name in linking capacity alignment; do
    "$bin/pfdirect" --case "$name" -o "directed_$name.evt"
done

# ---------------------------------------------------------------- expected output
for input in *.evt; do
    base=${input%.evt}
    "$bin/pfmodel" "$input" -o "$base.exp" --regions "$base.reg" \
        --counters "$base.cnt" --weights ../../tables/weights_default.hex
done

[ "$mode" = write ] && exit 0

# ---------------------------------------------------------------- comparison
status=0
if ! cmp -s "$work/tables/weights_default.hex" "$root/tables/weights_default.hex"; then
    echo "regen.sh: tables/weights_default.hex differs from its generator" >&2
    status=1
fi
for file in *; do
    if ! cmp -s "$file" "$here/$file"; then
        echo "regen.sh: tests/cases/$file differs or is missing" >&2
        status=1
    fi
done
for file in "$here"/*.evt "$here"/*.exp "$here"/*.reg "$here"/*.cnt "$here"/*.hex; do
    [ -e "$file" ] || continue
    if [ ! -e "$(basename "$file")" ]; then
        echo "regen.sh: tests/cases/$(basename "$file") is not generated" >&2
        status=1
    fi
done
count=$(ls | wc -l)
[ "$status" = 0 ] && echo "regen.sh: $count case files identical"
exit $status
