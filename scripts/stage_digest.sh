#!/usr/bin/env bash
# ============================================================================
# stage_digest.sh
# Content digest of one flow stage's inputs
# ============================================================================
set -uo pipefail

# Called from make inside $(shell), so standard output must stay empty.
# Messages go to standard error, and a failure exits nonzero. With --kit
# the digest is the kit's hash list, and no stage's record is kept.
kit_mode=0
if [ "${1:-}" = --kit ]; then
    kit_mode=1
    shift
fi
digest=$1
shift
done_file=${digest%.sha256}.done
build=${BUILD:-build}

declare -A kit
if [ -n "${KIT_SUMS:-}" ] && [ -f "$KIT_SUMS" ]; then
    while read -r sum path; do
        kit[$path]=$sum
    done < "$KIT_SUMS"
fi

# ---------------------------------------------------------------- listing

# One line an input: its hash and its name, with the build folder taken off
# so that the listing does not depend on where build/ points. A NAME=VALUE
# argument is a setting and is listed as it stands.
mkdir -p "$(dirname "$digest")" || exit 1
listing=$(mktemp "$digest.XXXXXX") || exit 1
trap 'rm -f "$listing"' EXIT

for input in "$@"; do
    if [[ $input == *=* ]]; then
        echo "setting  $input" >> "$listing"
        continue
    fi
    if [ ! -f "$input" ]; then
        echo "stage_digest: $digest: input $input is missing" >&2
        exit 1
    fi
    if [ -n "${kit[$input]:-}" ]; then
        sum=${kit[$input]}
    else
        sum=$(sha256sum < "$input") || exit 1
        sum=${sum%% *}
    fi
    echo "$sum  ${input#"$build"/}" >> "$listing"
done
chmod 644 "$listing"

# ---------------------------------------------------------------- update

# stage.sh copies the digest to NAME.done, with the digest's own date, once
# the product is written. Inputs equal to that record get it back, date
# and all, so that a change that is undone plans nothing. Any other
# listing is written with a new date, which puts the product out of date.
if [ "$kit_mode" -eq 0 ] && [ -f "$done_file" ] && cmp -s "$listing" "$done_file"; then
    if ! cmp -s "$done_file" "$digest" || [ "$digest" -nt "$done_file" ]; then
        cp -p "$done_file" "$digest" || exit 1
    fi
    exit 0
fi

if cmp -s "$listing" "$digest"; then
    if [ "$kit_mode" -eq 1 ]; then
        exit 0
    fi
    touch "$digest"
    exit 0
fi

if [ -f "$digest" ]; then
    changed=$(diff "$digest" "$listing" | sed -n 's/^> [^ ]*  //p' | head -4 | paste -sd ' ')
    echo "digest: ${digest#"$build"/} changed: $changed" >&2
fi
mv -f "$listing" "$digest"
trap - EXIT
