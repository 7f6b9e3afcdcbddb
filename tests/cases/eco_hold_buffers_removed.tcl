# A bank round that takes out two of the three hold buffers in front of access[70], whose
# input then races the clock at FF
foreach name {hold4522 hold4523} {
  remove_buffer $name
}
