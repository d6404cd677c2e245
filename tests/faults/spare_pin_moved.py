import sys

# deliberate test bug: in the layout of the change, input B of spare_2_0_nor1 leaves the inverted write address
# bit 2 and joins the inverted bit 3. The decode then wants bit 3 both high and low, so no write clears the flag.
path = sys.argv[1]
pin = " ( spare_2_0_nor1 B )"
text = open(path).read()
nets = text.index("\nNETS ")
start = text.index("\n    - _08042_ ", nets)
end = text.index("\n", start + 1)
if pin not in text[start:end]:
    raise SystemExit("%s: %s is not on net _08042_" % (path, pin.strip()))
text = text[:start] + text[start:end].replace(pin, "", 1) + text[end:]
start = text.index("\n    - _08043_ ", nets)
end = text.index(" + USE SIGNAL", start)
text = text[:end] + pin + text[end:]
open(path, "w").write(text)
print("moved spare_2_0_nor1 B from _08042_ to _08043_ in " + path)
