#!/bin/sh
out=$1
shift
mkdir -p "$out"
if [ $# -eq 0 ]; then
  echo "FAIL: no layout check cases"
  exit 1
fi

# A case passes when the check exits 1 and prints the failure line of its .expect file. A crash or an edit
# that stops with an error also exits 1, so the line is required.
status=0
for edit in "$@"; do
  name=$(basename "$edit" .tcl)
  expected="FAIL: $(cat "${edit%.tcl}.expect")" || { echo "FAIL: $name has no expected line"; status=1; continue; }
  DEF_EDIT=$edit openroad -no_init -no_splash -exit scripts/check_layout.tcl > "$out/$name.log" 2>&1
  result=$?
  if [ $result -eq 1 ] && grep -qF -- "$expected" "$out/$name.log"; then
    echo "$name: check fails as expected ($(grep -c '^FAIL' "$out/$name.log") failures)"
  else
    echo "FAIL: $name: check exited $result without the line: $expected"
    tail -5 "$out/$name.log"
    status=1
  fi
done
exit $status
