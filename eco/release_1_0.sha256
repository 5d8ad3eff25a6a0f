8b3ad94bdceac2973e8442684feb0c9f8e31094b5ac5224d20c1530895e8ed50  6_final.def
e50abbcdd36195d79b684a87f4676b6c734fb4d0a4fa1bcaabab4cc147f19e82  6_final.v
