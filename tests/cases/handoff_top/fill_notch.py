"""Writes a copy of the hand-off abstract whose obstructions cover the bounding box, notch included, a bad input of the hand-off check."""
import re
import sys


def main():
    source, target = sys.argv[1:]
    text = open(source).read()
    width, height = re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()
    text, count = re.subn(r"POLYGON [^;]*;", f"RECT 0 0 {width} {height} ;", text)
    if count == 0:
        sys.exit("error: no obstruction polygon in the abstract")
    open(target, "w").write(text)
    print(f"{target}: {count} obstructions drawn over the bounding box")


main()
