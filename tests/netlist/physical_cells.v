// Bond pads, which the flow places on every signal pad and which carry no logic
module bondpad_70x70 (
  inout pad
);
endmodule
