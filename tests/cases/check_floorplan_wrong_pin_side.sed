/^\[\[pins.group\]\]/{
n
s/edge = "north"/edge = "south"/
}
