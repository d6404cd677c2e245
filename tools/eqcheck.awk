!done && !header && /^[ \t]*module[ \t]/ {
  header = 1
  text = ""
}
header {
  text = text $0 "\n"
  if ($0 ~ /\);/) {
    header = 0
    done = 1
    if (!gsub("[ \t\n]*,[ \t\n]*" port "[ \t\n]*\\)", ")", text)) {
      gsub("[ \t\n]*" port "[ \t\n]*,", "", text)
    }
    printf "%s", text
  }
  next
}
done && $1 == "output" && $NF == port ";" {
  sub(/output/, "wire")
}
{ print }
