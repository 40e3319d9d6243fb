#!/bin/sh
set -eu

variant=${1:?variant}
out=${2:?output folder}

if [ -e "$out" ]; then
    echo "rule_variant: $out exists" >&2
    exit 1
fi
mkdir -p "$out"
git ls-files -z | xargs -0 tar -cf - | tar -xf - -C "$out"

case "$variant" in
two-requests)
    file=rtl/queue/queue_reader.v
    sed -i 's/parameter REQUEST_DEPTH = 3 /parameter REQUEST_DEPTH = 2 /' "$out/$file"
    changed='parameter REQUEST_DEPTH = 2 '
    ;;
xoff-576)
    file=rtl/mac/mac_port.v
    sed -i 's/parameter XOFF_WORDS    = 464/parameter XOFF_WORDS    = 576/' "$out/$file"
    changed='parameter XOFF_WORDS    = 576'
    ;;
low-mark-13)
    file=rtl/link/link_core.v
    sed -i "s/localparam \[9:0\] LOW_MARK = 10'd22;/localparam [9:0] LOW_MARK = 10'd13;/" "$out/$file"
    changed="localparam \[9:0\] LOW_MARK = 10'd13;"
    ;;
*)
    echo "rule_variant: unknown variant $variant" >&2
    exit 1
    ;;
esac

if ! grep -q "$changed" "$out/$file"; then
    echo "rule_variant: $file of this checkout no longer has the line that $variant changes" >&2
    exit 1
fi
echo "$out: $file changed for $variant"
