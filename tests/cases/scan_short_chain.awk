# A chain length list with chain 2 one flop short
$1 == 2 { $2 = $2 - 1 }
{ print }
