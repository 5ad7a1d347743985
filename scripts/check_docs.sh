#!/usr/bin/env bash
# Build the documents
# Arguments name the documents to build; without any, the three in doc/ are built.
set -uo pipefail
out=build/docs
mkdir -p "$out"
failed=0
docs=("$@")
[ ${#docs[@]} -gt 0 ] || docs=(doc/specification.rst doc/interface.rst doc/design_review.rst)

# build each one with docutils, stopping at the first warning
for doc in "${docs[@]}"; do
  name=$(basename "$doc" .rst)
  echo "docs: building $doc"
  if python3 -m docutils --halt=warning --report=warning --exit-status=warning \
       "$doc" "$out/$name.html" > "$out/$name.log" 2>&1 && [ ! -s "$out/$name.log" ]; then
    echo "docs: $doc clean"
  else
    sed 's/^/  /' "$out/$name.log" | head -n 20
    echo "docs: $doc FAILED"
    failed=1
  fi
done
exit $failed
