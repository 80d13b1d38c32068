#!/bin/bash
#===============================================================================
# views_liberty.sh: Liberty files of one corner for the view sessions
#===============================================================================
# Usage: views_liberty.sh <folder> <liberty files>
# Prints the files to read. OpenSTA stops the clock at an ICG cell whose
# GCLK arc carries a when condition that case analysis decides (SE high in
# shift), which leaves the gated registers without a clock. The sequential
# libraries are copied into <folder> without that condition.

set -euo pipefail
folder=$1
shift
mkdir -p "$folder"

condition='when : "(ENA) + (!ENA \* SE)";'
for lib in "$@"; do
    case $lib in
    *_SEQ_*)
        copy=$folder/$(basename "${lib%.gz}")
        zcat -f "$lib" | sed "/$condition/d" > "$copy"
        if cmp -s <(zcat -f "$lib") "$copy"; then
            echo "views_liberty: no ICG condition removed from $lib" >&2
            exit 1
        fi
        echo "$copy"
        ;;
    *)
        echo "$lib"
        ;;
    esac
done
