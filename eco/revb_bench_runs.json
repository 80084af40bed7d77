[
  "+test=overflow"
]
