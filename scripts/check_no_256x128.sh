#!/bin/sh
# ----------------------------------------------------------------------------
# check_no_256x128.sh : no withdrawn 256x128 macro in netlists or layouts
# ----------------------------------------------------------------------------
set -u

withdrawn="fakeram_256x128"
python="${PYTHON_EXE:-python3}"

if [ $# -eq 0 ]; then
    echo "usage: $0 NETLIST.v|LAYOUT.def|LAYOUT.gds ..." >&2
    exit 2
fi

failed=0
for file in "$@"; do
    if [ ! -r "$file" ]; then
        echo "FAIL $file: cannot be read"
        failed=1
        continue
    fi

    case "$file" in
        *.gds|*.gds.gz|*.oas)
            # Cell names and references are read by KLayout, since a GDS
            # stores them in binary records.
            found=$("$python" - "$file" "$withdrawn" <<'EOF'
import sys
import klayout.db as db

path, withdrawn = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
for cell in layout.each_cell():
    if withdrawn in cell.name:
        print(f"cell {cell.name}")
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if withdrawn in name:
            print(f"{cell.name} instantiates {name}")
EOF
            )
            status=$?
            ;;
        *.gz)
            found=$(gzip -dc "$file" | grep -n -F "$withdrawn")
            status=$(( $? > 1 ? 2 : 0 ))
            ;;
        *)
            found=$(grep -n -F "$withdrawn" "$file")
            status=$(( $? > 1 ? 2 : 0 ))
            ;;
    esac

    if [ "$status" -ne 0 ]; then
        echo "FAIL $file: could not be read"
        failed=1
    elif [ -n "$found" ]; then
        echo "FAIL $file: $withdrawn is referenced"
        echo "$found" | head -n 20 | sed 's/^/    /'
        failed=1
    else
        echo "PASS $file"
    fi
done

exit $failed
