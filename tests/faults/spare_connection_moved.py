import sys

# deliberate test bug: in the layout of the change, one input of a spare gate leaves its net and joins another,
# which changes the function that the gate computes
path, instance, pin, old, new = sys.argv[1:6]
connection = f" ( {instance} {pin} )"
text = open(path).read()
nets = text.index("\nNETS ")
start = text.index(f"\n    - {old} ", nets)
end = text.index(" + USE", start)
if connection not in text[start:end]:
    raise SystemExit(f"{path}: {instance}/{pin} is not on net {old}")
text = text[:start] + text[start:end].replace(connection, "", 1) + text[end:]
start = text.index(f"\n    - {new} ", nets)
end = text.index(" + USE", start)
text = text[:end] + connection + text[end:]
open(path, "w").write(text)
print(f"moved {instance}/{pin} from {old} to {new} in {path}")
