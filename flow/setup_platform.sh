#!/bin/sh
set -eu

target_dir=${1:?usage: setup_platform.sh TARGET_DIR}
source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
withdrawn=fakeram7_256x256

# redone only when the kit or this script changes
manifest=$(
  {
    find "$source_dir" -type f -printf '%P %s %T@\n' | LC_ALL=C sort
    cksum < "$0"
  } | cksum
)
if [ -f "$target_dir/.manifest" ] && [ "$(cat "$target_dir/.manifest")" = "$manifest" ]; then
  echo "platform copy $target_dir is up to date"
  exit 0
fi

staging=$target_dir.new
rm -rf "$staging"
mkdir -p "$(dirname "$target_dir")"
cp -R "$source_dir" "$staging"
chmod -R u+w "$staging"

# views of the withdrawn macro
find "$staging" -type f -name "$withdrawn*" -print | while read -r file; do
  echo "removed ${file#"$staging"/}"
  rm -f "$file"
done

# list entries that name it
grep -rlI "$withdrawn" "$staging" | while read -r file; do
  echo "edited ${file#"$staging"/}"
  sed -i "/$withdrawn/d" "$file"
done

# A GDS or compressed Liberty that still holds the name cannot be edited line
# by line, so the copy is refused instead.
if grep -rl "$withdrawn" "$staging"; then
  echo "error: $withdrawn is still named in the files above" >&2
  exit 1
fi
for file in $(find "$staging" -name '*.gz'); do
  if gzip -dc "$file" | grep -q "$withdrawn"; then
    echo "error: $withdrawn is still named in $file" >&2
    exit 1
  fi
done

echo "$manifest" > "$staging/.manifest"
rm -rf "$target_dir"
mv "$staging" "$target_dir"
echo "platform copy written to $target_dir"
