#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff_commit.sh: commit and state of the checkout
# ----------------------------------------------------------------------------

# Prints the commit and the state of the checkout, or "unknown" and a note
# when the project root is not the top of a git checkout.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd -P)
top=$(git -C "$root" rev-parse --show-toplevel 2>/dev/null)
if [ -z "$top" ] || [ "$(cd "$top" && pwd -P)" != "$root" ]; then
    echo "unknown not a git checkout"
    exit 0
fi

commit=$(git -C "$root" rev-parse HEAD) || exit 2
changes=$(git -C "$root" status --porcelain) || exit 2
if [ -n "$changes" ]; then
    echo "$commit with uncommitted changes"
else
    echo "$commit clean checkout"
fi
