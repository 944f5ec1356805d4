#!/bin/sh
set -eu
LC_ALL=C
export LC_ALL

bin=$(cd "$1/bin" && pwd)
work=$1/cli
rm -rf "$work"
mkdir -p "$work"
cd "$work"

fail() {
    echo "cli_test: FAIL: $*"
    exit 1
}

# must_fail NAME COMMAND...: the command has to exit nonzero
must_fail() {
    name=$1
    shift
    if "$@" >"$name.out" 2>&1; then
        fail "$name was accepted"
    fi
}

byte_at() {
    od -A n -t x1 -j "$2" -N 1 "$1" | tr -d ' '
}

# inputs
cat >words.txt <<'EOF'
# cli test words
html
body
class
script
function
return
style
color
margin
document
container
EOF

cat >transforms.txt <<'EOF'
# index type param prefix suffix verify
0 0 0 - - 1
1 0 0 - 20 1
2 2 0 - - 1
3 0 0 20 - 1
4 3 0 - - 0
5 0 0 3c 3e 1
6 4 1 - 2e 0
EOF

awk 'BEGIN { for (i = 0; i < 600; i++) printf "<div class=\"container\">Function %d return color;</div>\n", i * 7 % 113 }' >markup.txt
awk 'BEGIN { srand(5); for (i = 0; i < 3000; i++) printf "\"%x%x\",", int(rand() * 16), int(rand() * 16) }' >pairs.txt
: >empty.txt

# image
"$bin/mbr-image" build --words words.txt --transforms transforms.txt -o image.bin >build.out
[ "$(wc -c <image.bin)" -eq 146948 ] || fail "image size"
"$bin/mbr-image" check image.bin >check.out
"$bin/mbr-image" dump image.bin >dump.out
grep -q '^word 9 0 container$' dump.out || fail "dump lacks the word container"
grep -q '^verify 4 0 0 3c 3e 5$' dump.out || fail "dump lacks verify entry 4"

cp image.bin corrupt.bin
printf 'X' | dd of=corrupt.bin bs=1 seek=20000 conv=notrunc 2>/dev/null
must_fail check-corrupt "$bin/mbr-image" check corrupt.bin
grep -q 'CRC' check-corrupt.out || fail "corrupt image not reported as a CRC mismatch"
must_fail compress-corrupt "$bin/mbr-compress" --image corrupt.bin markup.txt -o x.fr

printf 'abc\n' >short_word.txt
must_fail build-short "$bin/mbr-image" build --words short_word.txt --transforms transforms.txt -o x.bin
printf '0 0 0 - - 1\n2 0 0 - - 0\n' >gap.txt
must_fail build-gap "$bin/mbr-image" build --words words.txt --transforms gap.txt -o x.bin
printf '0 3 0 - - 1\n' >unverifiable.txt
must_fail build-type "$bin/mbr-image" build --words words.txt --transforms unverifiable.txt -o x.bin
printf '0 0 0 zz - 1\n' >badhex.txt
must_fail build-hex "$bin/mbr-image" build --words words.txt --transforms badhex.txt -o x.bin

# compress and decode
for input in markup.txt pairs.txt empty.txt; do
    for lazy in 1 2; do
        "$bin/mbr-compress" --image image.bin --lazy $lazy "$input" -o "$input.fr" >/dev/null
        "$bin/mbr-decode" --image image.bin "$input.fr" -o "$input.back" >decode.out
        cmp -s "$input" "$input.back" || fail "round trip of $input at lazy $lazy"
        grep -q 'status 0x00' decode.out || fail "status of $input"
    done
    "$bin/mbr-compress" --image image.bin --dict-off "$input" -o "$input.off.fr" >/dev/null
    "$bin/mbr-decode" "$input.off.fr" -o "$input.off.back" >decode.out
    cmp -s "$input" "$input.off.back" || fail "round trip of $input with the dictionary off"
    grep -q 'status 0x80' decode.out || fail "dictionary-off status of $input"
done
must_fail decode-no-image "$bin/mbr-decode" markup.txt.fr -o x.back
head -c 100 markup.txt.fr >cut.fr
must_fail decode-cut "$bin/mbr-decode" --image image.bin cut.fr -o x.back

# stats
"$bin/mbr-stats" --image image.bin markup.txt pairs.txt empty.txt >stats.out
[ "$(wc -l <stats.out)" -eq 5 ] || fail "stats line count"
awk 'NR > 1 && ($15 != 0 || $16 != 0) { bad = 1 } END { exit bad }' stats.out || fail "stats reports a failure"
awk '$1 == "markup.txt" { exit !($3 < $4 && $11 > 0) }' stats.out || fail "no dictionary gain on markup"

awk 'BEGIN { srand(3); for (i = 0; i < 420; i++) t[i] = sprintf("%c%c%c%c", 128 + int(rand() * 127), 128 + int(rand() * 127), 128 + int(rand() * 127), 128 + int(rand() * 127));
             for (b = 0; b < 40; b++) for (i = 0; i < 420; i++) printf "%s%c", t[i], 33 + int(rand() * 90) }' >far.bin
"$bin/mbr-stats" far.bin >far.out
if "$bin/mbr-stats" --loose-copy-rule far.bin >far-loose.out; then
    fail "the loosened copy rule passed the expansion check"
fi
awk '$1 == "TOTAL" { exit !($15 > 0) }' far-loose.out || fail "loose run did not report the bound failure"

# flash
"$bin/mbr-flash" -o flash.bin --golden image.bin --update corrupt.bin >/dev/null
[ "$(wc -c <flash.bin)" -eq 16777216 ] || fail "flash size"
dd if=flash.bin of=update.out bs=65536 skip=64 count=3 2>/dev/null
head -c 146948 update.out | cmp -s - corrupt.bin || fail "update image not at 0x400000"
dd if=flash.bin of=golden.out bs=65536 skip=192 count=3 2>/dev/null
head -c 146948 golden.out | cmp -s - image.bin || fail "golden image not at 0xC00000"
[ "$(byte_at flash.bin 0)" = ff ] || fail "flash byte 0"
[ "$(byte_at flash.bin 4341252)" = ff ] || fail "flash byte after the update image"
[ "$(byte_at flash.bin 8388608)" = ff ] || fail "flash byte 0x800000"
[ "$(byte_at flash.bin 12729860)" = ff ] || fail "flash byte after the golden image"
[ "$(byte_at flash.bin 16777215)" = ff ] || fail "last flash byte"
must_fail flash-small "$bin/mbr-flash" -o x.bin --golden image.bin --update image.bin --size 12M

# a base image keeps its bitstream bytes and must leave the dictionary slots erased
head -c 4194304 /dev/zero >base.bin
head -c 4194304 /dev/zero | tr '\000' '\377' >>base.bin
printf 'G' >>base.bin
"$bin/mbr-flash" -o program.bin --base base.bin --golden image.bin --update image.bin >/dev/null
[ "$(byte_at program.bin 4194303)" = 00 ] || fail "base byte 0x3fffff"
[ "$(byte_at program.bin 8388608)" = 47 ] || fail "base byte 0x800000"
[ "$(byte_at program.bin 8388609)" = ff ] || fail "erased byte after the base"
dd if=program.bin of=update.out bs=65536 skip=64 count=3 2>/dev/null
head -c 146948 update.out | cmp -s - image.bin || fail "update image not at 0x400000 over the base"
head -c 12845055 /dev/zero | tr '\000' '\377' >base.bin
printf 'D' >>base.bin
must_fail flash-base "$bin/mbr-flash" -o x.bin --base base.bin --golden image.bin --update image.bin
grep -q '0xc3ffff, inside a dictionary slot' flash-base.out || fail "base byte in the golden slot not reported"

echo "cli_test: ok"
